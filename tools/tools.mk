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
# taken off both. The checker refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one below, and reads every library by its real path.
define equivalence
rm -rf build/$(1)/equivalence/inputs && mkdir -p build/$(1)/equivalence/inputs
$(PIN) gatesyn ref --top $($(1)_TOP) $(addprefix --lib ,$(SLOW_LIBS) $($(1)_MACRO_LIBS)) -I rtl \
  $(addprefix --remove-port ,$($(1)_REMOVED_PORTS)) --findings build/$(1)/equivalence/inputs/reference.findings \
  -o build/$(1)/equivalence/inputs/reference.v $($(1)_RTL) > build/$(1)/equivalence/reference.log 2>&1
tclsh tools/remove_ports.tcl build/$(1)/place/stitched.v build/$(1)/equivalence/inputs/netlist.v '$($(1)_REMOVED_PORTS)'
boxes=$$(test -f build/$(1)/equivalence/inputs/reference.v.boxes && echo ", 'inputs/reference.v.boxes'"); \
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
  echo "hints: ['$(realpath build/$(1)/synth)/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: 'report.json'"; } > build/$(1)/equivalence/job.yaml
cd $(realpath build/$(1)/equivalence) && $(PIN) eqcheck --config job.yaml > eqcheck.log 2>&1
endef

comma := ,
space := $(subst ,, )
quoted = $(subst $(space),$(comma) ,$(foreach word,$(1),'$(word)'))
