# The project's own checks of what sign-off doesn't measure (checks/README.rst). A run that
# stops leaves no result file, which the summary of its check fails, so every run of a check
# goes ahead and the summary decides.

include tools/checks.mk

CHECKS := build/checks
CHECK_LEVELS := rseq_plane rseq_top

# the specification's targets
SLVT_LIMIT_PCT := 35
GRAY_DELAY_PS := 700
GRAY_SPREAD_PS := 150
BUFFER_DATA_PS := 900

# elastic buffers, four lanes in each partition copy
rseq_plane_ELASTIC_BUFFERS := 4
rseq_top_ELASTIC_BUFFERS := 16

# clock limits: insertion, skew within one level, skew across the levels
CORE_CLOCK_LIMITS_PS := 600 80 100
LANE_CLOCK_LIMITS_PS := 350 80 80

# Inputs are the final layout of each level. CHECK_STAGE=place takes the placed database with
# estimated parasitics and ideal clocks instead, for use before the layout is final.
CHECK_STAGE ?= final
CHECK_CLOCKS ?= $(if $(filter place,$(CHECK_STAGE)),ideal,propagated)
CHECK_FLAT_LEVEL ?= rseq_top

# One parasitics file serves both corners, as ASAP7 has one set of extraction rules. A pair of
# files (slow, then fast) is taken too.
define check_inputs
ifeq ($(CHECK_STAGE),place)
$(1)_CHECK_NETLIST ?= $(CHECKS)/$(1)/place/$(1).v
$(1)_CHECK_SPEF ?= $(CHECKS)/$(1)/place/$(1).spef
$(1)_CHECK_DEF ?= build/$(1)/place/$(1).def
else
$(1)_CHECK_NETLIST ?= build/$(1)/final/$(1).v
$(1)_CHECK_SPEF ?= build/$(1)/final/$(1).spef
$(1)_CHECK_DEF ?= build/$(1)/final/$(1).def
endif
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_inputs,$(level))))

# what each level brings besides its own netlist: memories and partitions
MEMORY_LEFS := $(foreach memory,$(rseq_top_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
MEMORY_LIBS := $(foreach memory,$(rseq_top_MEMORIES),$(LIB_DIR)/$(memory).lib)
MEMORY_MODELS := $(foreach memory,$(rseq_top_MEMORIES),tb/macros/$(memory).sv)
rseq_plane_CHECK_NETLISTS = $(rseq_plane_CHECK_NETLIST)
rseq_top_CHECK_NETLISTS = $(rseq_top_CHECK_NETLIST) $(rseq_plane_CHECK_NETLIST)
rseq_top_CHECK_MEMORY_LEFS = $(MEMORY_LEFS)
rseq_top_CHECK_MEMORY_LIBS = $(MEMORY_LIBS)
rseq_top_CHECK_MODELS = $(MEMORY_MODELS)
rseq_top_CHECK_PARTITIONS = rseq_plane {$(rseq_plane_CHECK_SPEF)}
rseq_top_CHECK_COUNTS = $(CHECKS)/rseq_plane/vt/counts

# The kit's cell models are RVT; $(CHECKS)/cells.v names the LVT and SLVT cells after them.
KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
XSTATE_FILES = $(KIT_MODELS) $(CHECKS)/cells.v $(rseq_top_RTL) $(filter-out $(rseq_top_RTL),$(rseq_plane_RTL)) \
  $(MEMORY_MODELS) model/rseq_ref_pkg.sv tb/rseq_tb_pkg.sv checks/xstate_tb.sv

check_env = TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
  RC_TCL=$(RC_TCL)
flat_env = $(check_env) TOP=$(1) NETLISTS='$($(1)_CHECK_NETLISTS)' SPEFS='$($(1)_CHECK_SPEF)' \
  PARTITIONS='$($(1)_CHECK_PARTITIONS)' MACRO_LIBS='$($(1)_CHECK_MEMORY_LIBS)'

checks: check-scan check-xstate check-vt check-clocks check-flat check-gray
check-scan: $(foreach level,$(CHECK_LEVELS),check-scan-$(level))
check-vt: check-vt-rseq_top
.PHONY: checks check-scan check-xstate check-vt check-clocks check-flat check-gray

# cell models for the simulations
$(CHECKS)/cells.v: checks/cell_models.tcl
	@mkdir -p $(@D)
	$(check_env) OUT=$@ $(call pnr,checks/cell_models.tcl,$(CHECKS)/cells.log)

define check_level_rules

# placed netlist and estimated parasitics
$(CHECKS)/$(1)/place/$(1).spef: build/$(1)/place/$(1).odb checks/estimate.tcl
	@mkdir -p $$(@D)
	$$(check_env) DATABASE=$$< MACRO_LEFS='$$($(1)_MACRO_LEFS)' MACRO_LIBS='$$($(1)_MACRO_LIBS)' OUT=$(CHECKS)/$(1)/place/$(1) \
	  $$(call pnr,checks/estimate.tcl,$(CHECKS)/$(1)/place/estimate.log)
$(CHECKS)/$(1)/place/$(1).v: $(CHECKS)/$(1)/place/$(1).spef

# scan shift through every chain
check-scan-$(1): $(CHECKS)/cells.v $$(filter $(CHECKS)/%,$$($(1)_CHECK_NETLISTS))
	@mkdir -p $(CHECKS)/$(1)/scan
	rm -f $(CHECKS)/$(1)/scan/shift.tsv
	$$(check_env) TOP=$(1) NETLISTS='$$($(1)_CHECK_NETLISTS)' MACRO_LEFS='$$($(1)_CHECK_MEMORY_LEFS)' \
	  MACRO_LIBS='$$($(1)_CHECK_MEMORY_LIBS)' SHIFT_SDC=sdc/$(1).shift.sdc OUT=$(CHECKS)/$(1)/scan \
	  $$(call pnr,checks/scan_chains.tcl,$(CHECKS)/$(1)/scan/chains.log) \
	  || { grep -E '^(scan|Error)' $(CHECKS)/$(1)/scan/chains.log; exit 1; }
	$$(call build_simulation,scan_shift_tb,-I$(CHECKS)/$(1)/scan $$(KIT_MODELS) $(CHECKS)/cells.v $$($(1)_CHECK_NETLISTS) \
	  $$($(1)_CHECK_MODELS) checks/scan_shift_tb.sv,$(CHECKS)/$(1)/scan/build)
	$$(call run_simulation,scan_shift_tb,$(CHECKS)/$(1)/scan/build,$(CHECKS)/$(1)/scan/shift.log,+result=$(CHECKS)/$(1)/scan/shift.tsv) \
	  && status=0 || status=$$$$?; tclsh checks/summary.tcl scan-$(1) $(CHECKS)/$(1)/scan/shift.tsv; exit $$$$status

# Vt mix, with the partitions' own counts at the top
check-vt-$(1): $$(if $$($(1)_CHECK_COUNTS),check-vt-rseq_plane)
	@mkdir -p $(CHECKS)/$(1)/vt
	rm -f $(CHECKS)/$(1)/vt/vt.tsv
	$$(check_env) DEF=$$($(1)_CHECK_DEF) MACRO_LEFS='$$($(1)_MACRO_LEFS)' SLVT_LIMIT_PCT=$$(SLVT_LIMIT_PCT) \
	  COUNTS=$(CHECKS)/$(1)/vt/counts PARTITION_COUNTS='$$($(1)_CHECK_COUNTS)' RESULT=$(CHECKS)/$(1)/vt/vt.tsv \
	  $$(call pnr,checks/vt_mix.tcl,$(CHECKS)/$(1)/vt/vt.log) || true
	tclsh checks/summary.tcl vt-$(1) $(CHECKS)/$(1)/vt/vt.tsv

.PHONY: check-scan-$(1) check-vt-$(1)

endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_level_rules,$(level))))

# four-state run of the top's RTL
check-xstate: $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/xstate
	rm -f $(CHECKS)/xstate/xstate.tsv
	$(call simulate,xstate_tb,$(XSTATE_FILES),$(CHECKS)/xstate/xstate.log,+seed=1 +result=$(CHECKS)/xstate/xstate.tsv) \
	  && status=0 || status=$$?; tclsh checks/summary.tcl xstate $(CHECKS)/xstate/xstate.tsv; exit $$status

# Clock insertion and skew, flat from the level down. Clocks are always propagated here: a
# placed design shows its clock nets without a tree.
check-clocks: $(filter $(CHECKS)/%,$($(CHECK_FLAT_LEVEL)_CHECK_NETLISTS))
	@mkdir -p $(CHECKS)/clocks
	rm -f $(CHECKS)/clocks/*.tsv
	for corner in slow fast; do \
	  $(call flat_env,$(CHECK_FLAT_LEVEL)) CLOCKS=propagated MODE=func CORNER=$$corner \
	    CORE_LIMITS_PS='$(CORE_CLOCK_LIMITS_PS)' LANE_LIMITS_PS='$(LANE_CLOCK_LIMITS_PS)' RESULT=$(CHECKS)/clocks/$$corner.tsv \
	    $(call pnr,checks/clock_insertion.tcl,$(CHECKS)/clocks/$$corner.log) || true; \
	done
	tclsh checks/summary.tcl clocks $(CHECKS)/clocks/slow.tsv $(CHECKS)/clocks/fast.tsv

# flat setup and hold in both modes at both corners
check-flat: $(filter $(CHECKS)/%,$($(CHECK_FLAT_LEVEL)_CHECK_NETLISTS))
	@mkdir -p $(CHECKS)/flat
	rm -f $(CHECKS)/flat/*.tsv
	for mode in func shift; do for corner in slow fast; do \
	  $(call flat_env,$(CHECK_FLAT_LEVEL)) CLOCKS=$(CHECK_CLOCKS) MODE=$$mode CORNER=$$corner \
	    RESULT=$(CHECKS)/flat/$$mode.$$corner.tsv $(call pnr,checks/flat_timing.tcl,$(CHECKS)/flat/$$mode.$$corner.log) || true; \
	done; done
	tclsh checks/summary.tcl flat $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECKS)/flat/$(mode).$(corner).tsv))

# Gray pointer buses and buffer data, flat from the level down, so that the top reads each
# partition copy with its own parasitics and the top's clock arrivals
check-gray: $(filter $(CHECKS)/%,$($(CHECK_FLAT_LEVEL)_CHECK_NETLISTS))
	@mkdir -p $(CHECKS)/gray
	rm -f $(CHECKS)/gray/*.tsv
	for corner in slow fast; do \
	  $(call flat_env,$(CHECK_FLAT_LEVEL)) CLOCKS=$(CHECK_CLOCKS) MODE=func CORNER=$$corner \
	    ELASTIC_BUFFERS=$($(CHECK_FLAT_LEVEL)_ELASTIC_BUFFERS) GRAY_DELAY_PS=$(GRAY_DELAY_PS) GRAY_SPREAD_PS=$(GRAY_SPREAD_PS) \
	    BUFFER_DATA_PS=$(BUFFER_DATA_PS) RESULT=$(CHECKS)/gray/$$corner.tsv \
	    $(call pnr,checks/gray_bus.tcl,$(CHECKS)/gray/$$corner.log) || true; \
	done
	tclsh checks/summary.tcl gray $(CHECKS)/gray/slow.tsv $(CHECKS)/gray/fast.tsv

# hold cells of the top's final layout by class, with the slack and clock arrivals behind each
hold-cells:
	@mkdir -p $(CHECKS)/hold
	rm -f $(CHECKS)/hold/hold_cells.rpt
	$(call backend_env,rseq_top) CORNERS='slow fast' DATABASE=build/rseq_top/final/rseq_top.odb \
	  SPEF=build/rseq_top/final/rseq_top.spef REPORT=$(CHECKS)/hold/hold_cells.rpt \
	  $(call pnr,checks/hold_cells.tcl,$(CHECKS)/hold/hold_cells.log) \
	  || { grep -E '^(hold|Error)' $(CHECKS)/hold/hold_cells.log; exit 1; }
.PHONY: hold-cells
