# Tool commands of the flow. Stage rules call these and name no tool themselves.

THREADS ?= 4
CPUS ?=
PIN := $(if $(CPUS),taskset -c $(CPUS))

TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; eqcheck --version)

# $(call synthesize,LOG)
synthesize = $(PIN) gatesyn --run-record $(1:.log=.run.json) tools/synth.tcl > $(1) 2>&1

# $(call pnr,SCRIPT,LOG)
pnr = $(PIN) laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# $(call picture,SCRIPT,LOG): pictures come from OpenROAD's own viewer
picture = QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_splash -exit -log $(2) $(1) > /dev/null

# $(call equivalence,LEVEL): the stitched netlist against the RTL, scan held off and its outputs
# taken off both.
equivalence = $(call equivalence_of,$(1),build/$(1)/equivalence,build/$(1)/place/stitched.v,$($(1)_RTL),build/$(1)/synth)

# $(call equivalence_of,LEVEL,FOLDER,NETLIST,RTL,SYNTH_DIR): a netlist of the level against the RTL,
# with the synthesis stages of SYNTH_DIR as hints. The checker refuses links and inputs in its own
# folder, so it runs in the real folder with its inputs one below, and reads every library by its
# real path.
define equivalence_of
rm -rf $(2)/inputs && mkdir -p $(2)/inputs
$(PIN) gatesyn ref --top $($(1)_TOP) $(addprefix --lib ,$(SLOW_LIBS) $($(1)_MACRO_LIBS)) -I rtl \
  $(addprefix --remove-port ,$($(1)_REMOVED_PORTS)) --findings $(2)/inputs/reference.findings \
  -o $(2)/inputs/reference.v $(4) > $(2)/reference.log 2>&1
tclsh tools/remove_ports.tcl $(3) $(2)/inputs/netlist.v '$($(1)_REMOVED_PORTS)'
boxes=$$(test -f $(2)/inputs/reference.v.boxes && echo ", 'inputs/reference.v.boxes'"); \
{ echo "input_paths:"; \
  echo "  - ['inputs/reference.v'$$boxes]"; \
  echo "  - ['inputs/netlist.v'$$boxes]"; \
  echo "verilog_design1_top: '$($(1)_TOP)'"; \
  echo "verilog_design2_top: '$($(1)_TOP)'"; \
  echo "liberty_files: [$(call quoted,$(realpath $(SLOW_LIBS) $($(1)_MACRO_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(call quoted,$($(1)_CLOCKS))]"; \
  echo "constants: {$(subst :,: ,$(subst $(space),$(comma) ,$(strip $($(1)_CONSTANTS))))}"; \
  echo "control_rule: off"; \
  echo "hints: ['$(realpath $(5))/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: 'report.json'"; } > $(2)/job.yaml
cd $(realpath $(2)) && $(PIN) eqcheck --config job.yaml > eqcheck.log 2>&1
endef

comma := ,
space := $(subst ,, )
quoted = $(subst $(space),$(comma) ,$(foreach word,$(1),'$(word)'))
