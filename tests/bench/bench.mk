# The testbench that signs off the design: the locked bench under tb/ with two patches, applied in
# turn to a copy under build/bench/src. status_flags.patch checks status word 0 bits 19:16, the
# buffer-full flags, which tb/ predates. hole_runs.patch adds stalls to backpressure and
# one_source whose hole runs meet a plane with fewer holes, and a lone source's runs over whole
# frames. Sign-off's design files of both levels and the bench runs outside sign-off's list take
# the copy.

BENCH_PATCHES := tests/bench/status_flags.patch tests/bench/hole_runs.patch
BENCH_SRC := build/bench/src
BENCH_COPIED := $(sort $(shell find tb -type f))

build/bench/src.key: $(BENCH_PATCHES) FORCE
	$(call stamp,$(BENCH_PATCHES) $(BENCH_COPIED) design.json designs/rseq_plane.json)

build/bench/design.json build/bench/rseq_plane.json &: build/bench/src.key
	rm -rf $(BENCH_SRC) && mkdir -p $(BENCH_SRC)
	cp -r --parents $(BENCH_COPIED) $(BENCH_SRC)
	for patch in $(BENCH_PATCHES); do patch -s -p1 -d $(BENCH_SRC) < $$patch; done
	sed -E 's#"(tb/[^"]*)"#"$(BENCH_SRC)/\1"#' design.json > build/bench/design.json
	sed -E 's#"(tb/[^"]*)"#"$(BENCH_SRC)/\1"#' designs/rseq_plane.json > build/bench/rseq_plane.json

bench-source: build/bench/design.json build/bench/rseq_plane.json
.PHONY: bench-source

# the runs of tb/bench.mk on the patched copy
bench-own-patched: build/bench/design.json
	$(MAKE) -k bench-own BENCH_SOURCES='model/rseq_ref_pkg.sv $(addprefix $(BENCH_SRC)/,tb/rseq_tb_pkg.sv tb/rseq_tb.sv tb/rseq_macro_check.sv)'
.PHONY: bench-own-patched
