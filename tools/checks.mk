# Tool commands of the project's own checks. The targets in checks/checks.mk call these and name
# no tool; their layout and timing scripts run in the router through $(call pnr,...).

# $(call simulate,TOP,FILES,LOG,PLUSARGS): four states, no delays or timing checks
simulate = $(PIN) poppy sim --threads $(THREADS) --build-threads $(THREADS) -nospecify --top $(1) $(2) $(4) > $(3) 2>&1

# $(call build_simulation,TOP,FILES,FOLDER): a two-state simulation of a netlist, built in FOLDER
# The scan check uses this build, because poppy sim had not begun to simulate the top's netlist
# after half an hour and 18 GB, where the build takes 15 seconds.
build_simulation = $(PIN) poppy verilate --binary --timing -j $(THREADS) --Mdir $(3) --top-module $(1) \
  -Wno-fatal -Wno-lint -Wno-style $(2) > $(3).log 2>&1

# $(call run_simulation,TOP,FOLDER,LOG,PLUSARGS): registers and memories start at random values
run_simulation = $(PIN) $(2)/V$(1) +verilator+rand+reset+2 +verilator+seed+1 $(4) > $(3) 2>&1
