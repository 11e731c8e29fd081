# Runs of the testbench outside sign-off's list (tb/README.rst, Runs outside sign-off). Sign-off's
# bench may not reach inside the design, so the checkers that do are bound in only here. The tool
# commands come from tools/checks.mk, and the cell models from checks/checks.mk.

BENCH_OWN := build/bench-own
BENCH_SEEDS ?= $(shell seq 1 100)
BENCH_NETLIST_RUNS := test=skew_ppm,seed=1 test=core_reset,seed=3
BENCH_RTL_RUNS := test=skew_ppm,seed=1 \
  $(subst +,,$(shell python3 -c 'import json; [print(a.replace(" ", ",")) for a in json.load(open("design.json"))["bench"]["plusargs"]]'))

BENCH_SOURCES := model/rseq_ref_pkg.sv tb/rseq_tb_pkg.sv tb/rseq_tb.sv tb/rseq_macro_check.sv
BENCH_RTL_FILES = $(KIT_MODELS) $(CHECKS)/cells.v $(rseq_top_RTL) $(filter-out $(rseq_top_RTL),$(rseq_plane_RTL)) \
  $(MEMORY_MODELS) $(BENCH_SOURCES) tb/rseq_buffer_fill.sv
BENCH_NETLISTS = $(rseq_top_CHECK_NETLIST) $(rseq_plane_CHECK_NETLIST)
BENCH_NETLIST_FILES = $(KIT_MODELS) $(CHECKS)/cells.v $(BENCH_NETLISTS) $(MEMORY_MODELS) rtl/rseq_pkg.sv $(BENCH_SOURCES)

# $(call bench_runs,FOLDER,RUNS,LABEL): a run passes when the bench ends on BENCH PASS and the
# simulator reports no error
define bench_runs
status=0; for run in $(2); do \
  $(call run_simulation,rseq_tb,$(1),$(1)-runs/$$run.log,$$(echo +$$run | sed 's/$(comma)/ +/g')) || true; \
  if grep -qx 'BENCH PASS' $(1)-runs/$$run.log && ! grep -q -E 'BENCH FAIL|%Error' $(1)-runs/$$run.log; then \
    echo "pass $(3) $$run"; \
  else \
    echo "FAIL $(3) $$run: $$(grep -m1 -E 'BENCH FAIL|%Error|cycle [0-9]+:' $(1)-runs/$$run.log)"; status=1; \
  fi; \
done
endef

bench-own: bench-own-rtl bench-own-netlist
.PHONY: bench-own bench-own-rtl bench-own-netlist bench-seeds

$(BENCH_OWN)/rtl/Vrseq_tb: $(CHECKS)/cells.v $(rseq_top_RTL) $(rseq_plane_RTL) $(MEMORY_MODELS) $(BENCH_SOURCES) tb/rseq_buffer_fill.sv
	@mkdir -p $(@D)
	$(call build_simulation,rseq_tb,--timescale 1ns/1fs $(BENCH_RTL_FILES),$(@D))

# every run of sign-off's list and skew_ppm, with the checkers
bench-own-rtl: $(BENCH_OWN)/rtl/Vrseq_tb
	@mkdir -p $(BENCH_OWN)/rtl-runs
	$(call bench_runs,$(BENCH_OWN)/rtl,$(BENCH_RTL_RUNS),rtl); \
	sed -n '/^plane [0-9]*: lane/,/^cells sent/p' $(BENCH_OWN)/rtl-runs/test=skew_ppm,seed=1.log; exit $$status

# The netlists are the final ones and have no rule here, so that this target never starts a layout.
bench-own-netlist: $(CHECKS)/cells.v
	@for netlist in $(BENCH_NETLISTS); do test -s $$netlist || { echo "FAIL netlist: no $$netlist"; exit 1; }; done
	@mkdir -p $(BENCH_OWN)/netlist $(BENCH_OWN)/netlist-runs
	$(call build_simulation,rseq_tb,--timescale 1ns/1fs $(BENCH_NETLIST_FILES),$(BENCH_OWN)/netlist)
	$(call bench_runs,$(BENCH_OWN)/netlist,$(BENCH_NETLIST_RUNS),netlist); \
	sed -n '/^plane [0-9]*: lane/,/^cells sent/p' $(BENCH_OWN)/netlist-runs/test=skew_ppm,seed=1.log; exit $$status

# skew_ppm over many seeds, THREADS at a time with make -j
$(BENCH_OWN)/seeds/%.log: $(BENCH_OWN)/rtl/Vrseq_tb
	@mkdir -p $(@D)
	$(call run_simulation,rseq_tb,$(BENCH_OWN)/rtl,$@,+test=skew_ppm +seed=$*) || true

bench-seeds: $(foreach seed,$(BENCH_SEEDS),$(BENCH_OWN)/seeds/$(seed).log)
	@passed=0; failed=""; for seed in $(BENCH_SEEDS); do \
	  log=$(BENCH_OWN)/seeds/$$seed.log; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|%Error' $$log; then passed=$$((passed + 1)); \
	  else failed="$$failed $$seed"; fi; \
	done; \
	echo "skew_ppm: $$passed of $(words $(BENCH_SEEDS)) seeds pass$${failed:+, failing seeds:$$failed}"; \
	test -z "$$failed"
