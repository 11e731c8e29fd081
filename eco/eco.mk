# ECO 2 on release 1.3's routed top (eco/eco2/README.rst), in the metal layers alone on the top's
# spare cells. The frozen RTL, bench and flow stay as they are: the patches in eco/eco2/ are
# applied to a copy under build/eco2/src, and every ECO stage writes under build/rseq_top_eco2.

ECO2_PATCHES := eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tb.patch
ECO2_SRC := build/eco2/src
ECO2_COPIED := $(sort $(shell find rtl model tb -type f -not -path 'model/murphi/*'))

# patched copy of the RTL, the model and the bench, with sign-off's design file pointing at it
build/eco2/src.key: $(ECO2_PATCHES) FORCE
	$(call stamp,$(ECO2_PATCHES) $(ECO2_COPIED) design.json)

build/eco2/design.json: build/eco2/src.key
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r --parents $(ECO2_COPIED) $(ECO2_SRC)
	for patch in $(ECO2_PATCHES); do test -s $$patch || continue; patch -s -p1 -d $(ECO2_SRC) < $$patch; done
	sed -E 's#"((rtl|model|tb)/[^"]*)"#"$(ECO2_SRC)/\1"#' design.json > $@

eco2-source: build/eco2/design.json
.PHONY: eco2-source

# sign-off's function checks on the patched copy; CI runs the first three
eco2-ci: build/eco2/design.json
	$(PIN) signoff run signoff/rseq_top_eco2.toml -j $(THREADS) --only lock,design,bench --out build/signoff-function/rseq_top_eco2-ci

function-rseq_top_eco2: build/eco2/design.json
	$(PIN) signoff run signoff/rseq_top_eco2.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-function/rseq_top_eco2
.PHONY: eco2-ci function-rseq_top_eco2

# synthesis of the patched RTL, by the frozen script and settings: the reference of the
# equivalence check and sign-off's synthesized netlist
ECO2 := build/rseq_top_eco2
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(rseq_top_RTL))

$(ECO2)/synth/key: build/rseq_top/synth/key FORCE
	$(call stamp,$< eco/eco2/rtl.patch $(rseq_top_RTL))

$(ECO2)/synth/rseq_top.v: $(ECO2)/synth/key | build/eco2/design.json
	$(call flow_env,rseq_top) RTL='$(ECO2_RTL)' SYNTH_DIR=$(@D) $(call synthesize,$(@D)/synth.log)

eco2-synth: $(ECO2)/synth/rseq_top.v
.PHONY: eco2-synth

# the change on release 1.3's final top database, in the metal layers on its spare cells
ECO2_SPARES := build/rseq_top/floorplan/spares.txt
ECO2_USED := $(ECO2)/route/spares_used.txt
ECO2_REGISTERS := $(ECO2)/route/registers.txt

$(ECO2)/route/key: build/rseq_top/final/key FORCE
	$(call stamp,$< $(BACKEND_COMMON) eco/spare_patch.tcl eco/eco2/change.tcl eco/eco2/settings.tcl)

$(ECO2)/route/rseq_top.odb $(ECO2_USED) $(ECO2_REGISTERS) &: $(ECO2)/route/key build/rseq_top/final/rseq_top.odb build/rseq_top/final/rseq_top.spef
	@mkdir -p $(@D)
	$(call backend_env,rseq_top) BUILD=$(ECO2) CORNERS='slow fast' START=build/rseq_top/final/rseq_top.odb \
	  START_SPEF=build/rseq_top/final/rseq_top.spef SPARE_LIST=$(ECO2_SPARES) CHANGE=eco/eco2/change.tcl \
	  ECO_SETTINGS=eco/eco2/settings.tcl OUT=$(@D) $(call pnr,eco/spare_patch.tcl,$(@D)/patch.log)

eco2-route: $(ECO2)/route/rseq_top.odb
.PHONY: eco2-route

# The flow's ECO stage sizes cells and adds buffers, so a metal-only change passes its routed
# database on as it is, and the final stage reports its timing.
$(ECO2)/eco/key: $(ECO2)/route/key FORCE
	$(call stamp,$<)

$(ECO2)/eco/rseq_top.odb: $(ECO2)/eco/key $(ECO2)/route/rseq_top.odb
	@mkdir -p $(@D)
	cp $(ECO2)/route/rseq_top.odb $@

$(ECO2)/final/key: $(ECO2)/eco/key build/rseq_top/final/key FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO2)/final/rseq_top.odb $(ECO2)/final/rseq_top.def $(ECO2)/final/rseq_top.v $(ECO2)/final/rseq_top.spef &: \
    $(ECO2)/final/key $(ECO2)/eco/rseq_top.odb
	$(call backend_env,rseq_top) BUILD=$(ECO2) CORNERS='slow fast' SPARE_LIST=$(ECO2_SPARES) SPARES_USED=$(ECO2_USED) \
	  $(call pnr,flow/common/finish.tcl,$(@D)/finish.log)

$(ECO2)/final/rseq_top.gds: $(ECO2)/final/key $(ECO2)/final/rseq_top.def build/rseq_top/final/gds.key
	$(call flow_env,rseq_top) LAYER_TECH=$(LAYER_TECH) CELL_GDS='$(CELL_GDS)' MACRO_GDS='$(rseq_top_MACRO_GDS)' \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' DEF=$(ECO2)/final/rseq_top.def GDS=$@ \
	  $(PIN) $(PYTHON_EXE) flow/common/gds.py > $(@D)/gds.log 2>&1

eco2-final: $(ECO2)/final/rseq_top.odb
eco2-gds: $(ECO2)/final/rseq_top.gds
.PHONY: eco2-final eco2-gds

# timing views and abstract of the patched top, one corner a session, from the constraints
# without driving cells that the release's views take
$(ECO2)/views/rseq_top_slow.lib $(ECO2)/views/rseq_top.lef &: build/rseq_top/views/rseq_top.sdc $(ECO2)/final/rseq_top.odb
	@mkdir -p $(@D)
	$(call backend_env,rseq_top) BUILD=$(ECO2) CORNERS=slow VIEW_STAGE=final SDC=$< LIBERTY=$(@D)/rseq_top_slow.lib \
	  ABSTRACT=$(@D)/rseq_top.lef $(call pnr,flow/common/views.tcl,$(@D)/slow.log)

$(ECO2)/views/rseq_top_%.lib: build/rseq_top/views/rseq_top.sdc $(ECO2)/final/rseq_top.odb
	@mkdir -p $(@D)
	$(call backend_env,rseq_top) BUILD=$(ECO2) CORNERS=$* VIEW_STAGE=final SDC=$< LIBERTY=$@ \
	  $(call pnr,flow/common/views.tcl,$(@D)/$*.log)

# constraints of each mode, and the netlist without fill and taps
$(ECO2)/handoff/rseq_top.func.sdc $(ECO2)/handoff/rseq_top.v &: $(ECO2)/final/rseq_top.odb $(ECO2)/final/rseq_top.spef
	@mkdir -p $(@D)
	$(call backend_env,rseq_top) BUILD=$(ECO2) CORNERS='$(HANDOFF_CORNERS)' SDC=sdc/rseq_top.func.sdc \
	  HANDOFF_SDC=$(@D)/rseq_top.func.sdc HANDOFF_NETLIST=$(@D)/rseq_top.v $(call pnr,flow/common/handoff.tcl,$(@D)/func.log)

$(ECO2)/handoff/rseq_top.shift.sdc: $(ECO2)/final/rseq_top.odb $(ECO2)/final/rseq_top.spef
	@mkdir -p $(@D)
	$(call backend_env,rseq_top) BUILD=$(ECO2) CORNERS='$(HANDOFF_CORNERS)' SDC=sdc/rseq_top.shift.sdc \
	  HANDOFF_SDC=$@ $(call pnr,flow/common/handoff.tcl,$(@D)/shift.log)

# hand-off copies, as make handoff writes them for the release's levels
ECO2_HANDOFF := build/handoff/rseq_top_eco2
ECO2_HANDOFF_FILES := $(addprefix $(ECO2_HANDOFF)/rseq_top,.gds .lef .v .func.sdc .shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

$(ECO2_HANDOFF)/rseq_top.gds: $(ECO2)/final/rseq_top.gds
$(ECO2_HANDOFF)/rseq_top.lef: $(ECO2)/views/rseq_top.lef
$(ECO2_HANDOFF)/rseq_top.v: $(ECO2)/handoff/rseq_top.v
$(ECO2_HANDOFF)/rseq_top.gds $(ECO2_HANDOFF)/rseq_top.lef $(ECO2_HANDOFF)/rseq_top.v:
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_HANDOFF)/rseq_top.%.sdc: $(ECO2)/handoff/rseq_top.%.sdc
	@mkdir -p $(@D)
	{ echo '# rseq_top with ECO 2, mode $*, written by make handoff from sdc/rseq_top.$*.sdc (ps, fF)'; \
	  sed 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $<; } > $@.next
	mv $@.next $@

$(ECO2_HANDOFF)/rseq_top_%.lib: $(ECO2)/views/rseq_top_%.lib
	@mkdir -p $(@D)
	{ echo '/* Estimate: timing through $(rseq_top_TYPICAL_ONLY) rests on their typical-only views at every corner. */'; \
	  cat $<; } > $@.next
	mv $@.next $@

$(ECO2_HANDOFF)/rseq_top_$(firstword $(HANDOFF_CORNERS)).spef: $(ECO2)/final/rseq_top.spef
	@mkdir -p $(@D)
	{ head -n 1 $<; echo '// One extraction for every corner ($(HANDOFF_CORNERS)), from the kit'"'"'s only rules file, written by make handoff'; \
	  tail -n +2 $<; } > $@.next
	mv $@.next $@

$(ECO2_HANDOFF)/rseq_top_%.spef: $(ECO2_HANDOFF)/rseq_top_$(firstword $(HANDOFF_CORNERS)).spef
	ln -f $< $@

$(ECO2_HANDOFF)/README.txt: $(ECO2_HANDOFF_FILES) build/handoff/rseq_top/README.txt
	{ echo 'rseq_top with ECO 2 (release 1.4) hand-off views, written by make handoff at commit $(HANDOFF_COMMIT).'; \
	  echo; \
	  echo 'The files are those of build/handoff/rseq_top, for the top with ECO 2: bits 19:16 of status'; \
	  echo 'word 0 give each plane'"'"'s buffer-full flag. The change is in the metal layers alone, on'; \
	  echo 'spare cells. The partition'"'"'s views are those of build/handoff/rseq_plane, which the ECO'; \
	  echo 'does not change.'; \
	  echo; \
	  sed -n '/^GDS/,$$p' build/handoff/rseq_top/README.txt; } > $@

handoff-rseq_top_eco2: $(ECO2_HANDOFF_FILES) $(ECO2_HANDOFF)/README.txt
handoff: handoff-rseq_top_eco2
.PHONY: handoff-rseq_top_eco2

# equivalence of the patched top's final netlist with the patched RTL. The checker pairs registers
# by their names, and the spare flops keep theirs in the layout, so its copy of the netlist names
# each after the RTL register that it stands for. The checker runs in the real folder, which the
# key's stamp makes before the check's commands are expanded.
$(ECO2)/equivalence/key: $(ECO2)/final/key FORCE
	$(call stamp,$< tools/tools.mk tools/remove_ports.tcl eco/rename_registers.py,$(rseq_top_CLOCKS) $(rseq_top_CONSTANTS) $(rseq_top_REMOVED_PORTS))

$(ECO2)/equivalence/named.v: $(ECO2)/equivalence/key $(ECO2)/handoff/rseq_top.v $(ECO2_REGISTERS)
	python3 eco/rename_registers.py $(ECO2)/handoff/rseq_top.v $(ECO2_REGISTERS) $@

$(ECO2)/equivalence/pass: $(ECO2)/equivalence/named.v $(ECO2)/synth/rseq_top.v
	$(call equivalence_of,rseq_top,$(@D),$<,$(ECO2_RTL),$(ECO2)/synth)
	touch $@

eco2-equivalence: $(ECO2)/equivalence/pass
.PHONY: eco2-equivalence

# any script on the ECO's databases, with the level's libraries and settings: make eco2-script SCRIPT=...
eco2-script:
	$(call backend_env,rseq_top) BUILD=$(ECO2) CORNERS='slow fast' $(call pnr,$(SCRIPT),$(ECO2)/$(notdir $(SCRIPT)).log)
.PHONY: eco2-script

# sign-off's [frozen] table, which sign-off itself compares with the committed copy
$(ECO2)/final/frozen.toml: $(ECO2)/final/rseq_top.def $(ECO2_USED) eco/frozen_table.py
	python3 eco/frozen_table.py --metal build/rseq_top/final/rseq_top.def $< $@ $(ECO2_USED)

# The project's own checks on the patched top, in a folder of their own: scan shift through every
# chain, four states on the patched RTL, clocks against the top's aims (600 ps insertion, 70 ps
# within the top, 90 ps across the levels), flat timing and Gray buses. The spares that the change
# uses are held to their own rules.
ECO2_CHECKS := build/checks-eco2
ECO2_CHECK_TARGETS := check-scan-rseq_top check-xstate check-vt-rseq_top check-clocks check-flat check-gray
checks-eco2: $(ECO2)/final/rseq_top.v $(ECO2)/final/rseq_top.spef $(ECO2)/final/rseq_top.def $(ECO2_USED)
	SPARES_USED=$(ECO2_USED) $(MAKE) -k $(ECO2_CHECK_TARGETS) CHECKS=$(ECO2_CHECKS) \
	  rseq_top_CHECK_NETLIST=$(ECO2)/final/rseq_top.v rseq_top_CHECK_SPEF=$(ECO2)/final/rseq_top.spef \
	  rseq_top_CHECK_DEF=$(ECO2)/final/rseq_top.def CORE_CLOCK_LIMITS_PS='600 70 90' \
	  XSTATE_FILES='$(subst $(CHECKS)/,$(ECO2_CHECKS)/,$(foreach file,$(XSTATE_FILES),$(if $(filter rtl/% model/% tb/%,$(file)),$(ECO2_SRC)/$(file),$(file))))'
.PHONY: checks-eco2

# picture of the top with the spares that the change uses marked
ECO2_PICTURE_LEFS = $(CELL_LEFS) $(rseq_top_MACRO_LEFS)
doc/images/rseq_top_eco2_spares.png: build/rseq_top/final/rseq_top.def $(ECO2)/final/rseq_top.def eco/picture.py
	python3 eco/picture.py build/rseq_top/final/rseq_top.def $(ECO2)/final/rseq_top.def $@ \
	  "^($$(paste -sd'|' <(grep -v '^#' $(ECO2_USED) | cut -d' ' -f1)))$$" 900 $(ECO2_PICTURE_LEFS)
eco2-picture: doc/images/rseq_top_eco2_spares.png
.PHONY: eco2-picture

# The bench runs outside sign-off's list on the patched copy, with the checkers bound in, and on
# the ECO's final netlist. The netlist also takes the backpressure run, the shortest that fills the
# planes, so that the flags are set and cleared in the layout's own gates.
bench-own-eco2: build/eco2/design.json $(ECO2)/final/rseq_top.v
	$(MAKE) -k bench-own BENCH_OWN=build/bench-own-eco2 rseq_top_RTL='$(ECO2_RTL)' \
	  BENCH_SOURCES='$(addprefix $(ECO2_SRC)/,$(BENCH_SOURCES))' rseq_top_CHECK_NETLIST=$(ECO2)/final/rseq_top.v \
	  BENCH_NETLIST_RUNS='$(BENCH_NETLIST_RUNS) test=backpressure$(comma)seed=10'
.PHONY: bench-own-eco2
