# Abeokuta-RSEQ

.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include tools/tools.mk
include flow/common/platform.mk
include flow/common/flow.mk
include $(sort $(wildcard flow/*/level.mk))

# The partition is the default level.
all: place ci-flow picture
synth: rseq_plane-synth
floorplan: rseq_plane-floorplan
place: rseq_plane-place
picture: doc/images/rseq_plane_placed.png
early: rseq_plane-early
ci-flow: rseq_plane-ci-flow
.PHONY: all synth floorplan place picture early ci-flow

# Eight colours keep the committed picture small.
doc/images/rseq_plane_placed.png: build/rseq_plane/place/rseq_plane.png
	convert $< -colors 8 $@

# back end: clock trees, routing, GDS and views
-include flow/common/backend.mk

# hand-off views of both levels for chip integration, under build/handoff/
include flow/common/handoff.mk
handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
.PHONY: handoff

# directed cell-latency test at the top's input register
latency:
	tclsh tests/cases/latency/run_latency.tcl
.PHONY: latency

# proof that 9445c30's arbiter, with its eligibility on per-queue frame-offset flags, equals
# 7f36def's, which subtracted the selected head frame; MUTATE=1 flips a term and must fail; outside CI
arbiter-offsets:
	$(PIN) tests/cases/arbiter_offsets/run_arbiter_offsets.sh
.PHONY: arbiter-offsets

# directed test of a run of CRC-32 failures on one plane
crc-errors:
	tclsh tests/cases/crc_errors/run_crc_errors.tcl
.PHONY: crc-errors

# directed tests of the per-plane full-buffer drop counts, status words 28 to 31
drop-counts:
	THREADS=$(THREADS) $(PIN) tclsh tests/cases/drop_counts/run_drop_counts.tcl
.PHONY: drop-counts

# the drop-count tests on copies of the RTL with each hand-made fault, outside CI
drop-counts-faults:
	THREADS=$(THREADS) $(PIN) tclsh tests/cases/drop_counts/run_drop_counts.tcl --fault all
.PHONY: drop-counts-faults

# directed tests of the buffer-full flags, status word 0 bits 19:16
drop-flags:
	THREADS=$(THREADS) $(PIN) tclsh tests/cases/drop_flags/run_drop_flags.tcl
.PHONY: drop-flags

# the flag tests on copies of the RTL with each hand-made fault, outside CI
drop-flags-faults:
	THREADS=$(THREADS) $(PIN) tclsh tests/cases/drop_flags/run_drop_flags.tcl --fault all
.PHONY: drop-flags-faults

# directed tests of the ordering rule and of hole skips: losses without trace across frame ends and
# of a whole frame on one plane, up to seven times, with eg_ready high and low, eg_ready stalls and a
# lane reset at line rate, hole counts past 8,191, the drain of a lone source after stalls, the drain
# after lane resets with one source and with 13 or 14 sources, cells stored behind holes while
# their plane has room, at FRAME_CELLS 256 and at short frames, and cells and holes still on their
# way at an alignment loss or sent after the realignment
ordering:
	THREADS=$(THREADS) $(PIN) tclsh tests/cases/ordering/run_ordering.tcl
.PHONY: ordering

# listed misses, outside CI: the drain of a lone source after long stalls, and a cell whose plane
# lags its source's next cell across a realignment
ordering-misses:
	THREADS=$(THREADS) $(PIN) tclsh tests/cases/ordering/run_ordering.tcl --misses
.PHONY: ordering-misses

# the same tests and the listed misses on release 1.4's RTL, where each test of its faults must
# fail, outside CI
ordering-release14:
	THREADS=$(THREADS) $(PIN) tclsh tests/cases/ordering/run_ordering.tcl --release 1.4
.PHONY: ordering-release14

# the same tests and the listed misses on release 1.5's RTL, where the earlier tests must pass and
# each test of its four faults must fail, outside CI
ordering-release15:
	THREADS=$(THREADS) $(PIN) tclsh tests/cases/ordering/run_ordering.tcl --release 1.5
.PHONY: ordering-release15

# the drain tests of long stalls and of lane resets at FRAME_CELLS 20 on the RTL of e3d1153, where
# each must fail, outside CI
ordering-drain-before:
	THREADS=$(THREADS) $(PIN) tclsh tests/cases/ordering/run_ordering.tcl --drain-before
.PHONY: ordering-drain-before

# the tests of repeated frame losses, stall drains and outages with many sources on 56cc482's RTL, where each must fail
ordering-defects-before:
	THREADS=$(THREADS) $(PIN) tclsh tests/cases/ordering/run_ordering.tcl --defects-before
.PHONY: ordering-defects-before

# the test of cells and holes still coming after an alignment loss on 693e2e1's RTL, which skips
# their positions at once, where its marker and CRC-32 variants must fail, outside CI
ordering-late-before:
	THREADS=$(THREADS) $(PIN) tclsh tests/cases/ordering/run_ordering.tcl --late-before
.PHONY: ordering-late-before

# the test of a realigned plane that leads its source's other planes on 0af2e2e's RTL, which
# discards its first cell, where its eight variants of a lead must fail, outside CI
ordering-lead-before:
	THREADS=$(THREADS) $(PIN) tclsh tests/cases/ordering/run_ordering.tcl --lead-before
.PHONY: ordering-lead-before

# the alignment tests alone, each variant's figures printed, on RTL_ROOT (main's RTL by default),
# outside CI
ordering-alignment:
	THREADS=$(THREADS) $(PIN) tclsh tests/cases/ordering/run_ordering.tcl --alignment $(RTL_ROOT)
.PHONY: ordering-alignment

# the stall test held to no loss 64 cycles after eg_ready rises, a listed miss, outside CI
ordering-strict:
	THREADS=$(THREADS) $(PIN) tclsh tests/cases/ordering/run_ordering.tcl --strict
.PHONY: ordering-strict

# the bench's errors run over seeds 1 and 1000 to 1099, outside CI
errors-seeds:
	tests/cases/errors_seeds/run_errors_seeds.sh
.PHONY: errors-seeds

# Murphi models of the ordering rule, outside CI
-include model/murphi/model.mk

# the project's own sign-off scripts
-include checks/checks.mk

# testbench runs outside sign-off's list
-include tb/bench.mk

# the testbench with its patches: the buffer-full flags and the hole runs
include tests/bench/bench.mk

# function checks of sign-off at both levels: lock, design, bench, coverage and mutants
function-rseq_top function-rseq_plane: function-%: bench-source
	$(PIN) signoff run signoff/$*.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-function/$*
.PHONY: function-rseq_plane function-rseq_top

# what CI runs on every landing
ci: function-rseq_top function-rseq_plane rseq_plane-ci-flow rseq_plane-early rseq_top-early latency crc-errors drop-counts \
  drop-flags ordering
.PHONY: ci

# Both levels from a clean checkout to GDS, then sign-off, the project's own checks and the bench
# runs outside sign-off's list. Every step runs, the bench runs also after a failed own check (the
# recipe's shell stops at the first failed command), and the target fails at the end if any of
# them failed. The top's sign-off run starts only once the partition's has ended, because its levels
# check and power read the partition's own run, and a top run beside it judged both before it
# ended. The own checks and the bench runs go beside the partition's run. Each sign-off run takes
# SIGNOFF_THREADS cores. SIGNOFF_FLAGS passes --release or --record to both.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= $(THREADS)
signoff:
	$(MAKE) rseq_plane-final rseq_plane-gds rseq_plane-views rseq_top-final rseq_top-gds bench-source
	@mkdir -p build/signoff
	status=0; \
	( result=0; $(MAKE) -k checks || result=1; $(MAKE) -k bench-own-patched || result=1; exit $$result ) > build/signoff/own.log 2>&1 & own=$$!; \
	$(PIN) signoff run signoff/rseq_plane.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/rseq_plane || status=1; \
	$(PIN) signoff run signoff/rseq_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/rseq_top || status=1; \
	wait $$own || status=1; \
	cat build/signoff/own.log; \
	exit $$status
.PHONY: signoff
