# ECO 1 on release 1.1's routed top (eco/eco1/README.rst). The frozen RTL, bench and flow stay as
# they are: the patches in eco/eco1/ are applied to a copy under build/eco1/src, and every ECO
# stage writes under build/rseq_top_eco1.

ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/tb.patch
ECO1_SRC := build/eco1/src
ECO1_COPIED := $(sort $(shell find rtl model tb -type f -not -path 'model/murphi/*'))

# patched copy of the RTL, the model and the bench, with sign-off's design file pointing at it
build/eco1/src.key: $(ECO1_PATCHES) FORCE
	$(call stamp,$(ECO1_PATCHES) $(ECO1_COPIED) design.json)

build/eco1/design.json: build/eco1/src.key
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r --parents $(ECO1_COPIED) $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do test -s $$patch || continue; patch -s -p1 -d $(ECO1_SRC) < $$patch; done
	sed -E 's#"((rtl|model|tb)/[^"]*)"#"$(ECO1_SRC)/\1"#' design.json > $@

eco1-source: build/eco1/design.json
.PHONY: eco1-source

# sign-off's function checks on the patched copy; CI runs the first three
eco1-ci: build/eco1/design.json
	$(PIN) signoff run signoff/rseq_top_eco1.toml -j $(THREADS) --only lock,design,bench --out build/signoff-function/rseq_top_eco1-ci

function-rseq_top_eco1: build/eco1/design.json
	$(PIN) signoff run signoff/rseq_top_eco1.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-function/rseq_top_eco1
.PHONY: eco1-ci function-rseq_top_eco1
