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

# synthesis of the patched RTL, by the frozen script and settings
ECO1 := build/rseq_top_eco1
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(rseq_top_RTL))

$(ECO1)/synth/key: build/rseq_top/synth/key FORCE
	$(call stamp,$< eco/eco1/rtl.patch $(rseq_top_RTL))

$(ECO1)/synth/rseq_top.v: $(ECO1)/synth/key | build/eco1/design.json
	$(call flow_env,rseq_top) RTL='$(ECO1_RTL)' SYNTH_DIR=$(@D) $(call synthesize,$(@D)/synth.log)

eco1-synth: $(ECO1)/synth/rseq_top.v
.PHONY: eco1-synth

# the patch: cones of the changed registers and pins, from the new netlist to the routed one
ECO1_LIBERTY = $(SLOW_LIBS) $(rseq_top_MACRO_LIBS)

$(ECO1)/patch/key: $(ECO1)/synth/key build/rseq_top/final/key FORCE
	$(call stamp,$(filter-out FORCE,$^) eco/netlist_patch.py)

$(ECO1)/patch/patch.tcl: $(ECO1)/patch/key $(ECO1)/synth/rseq_top.v build/rseq_top/final/rseq_top.v
	$(PIN) python3 eco/netlist_patch.py build/rseq_top/final/rseq_top.v $(ECO1)/synth/rseq_top.v \
	  $@.next $(@D)/report.txt $(ECO1_LIBERTY) > $(@D)/patch.log 2>&1
	mv $@.next $@

# The patch goes into release 1.1's final top database, with incremental routing.
$(ECO1)/route/key: $(ECO1)/patch/key FORCE
	$(call stamp,$< $(BACKEND_COMMON) eco/apply_patch.tcl eco/eco1/settings.tcl)

$(ECO1)/route/rseq_top.odb: $(ECO1)/route/key $(ECO1)/patch/patch.tcl build/rseq_top/final/rseq_top.odb build/rseq_top/final/rseq_top.spef
	@mkdir -p $(@D)
	$(call backend_env,rseq_top) BUILD=$(ECO1) CORNERS='slow fast' START=build/rseq_top/final/rseq_top.odb \
	  START_SPEF=build/rseq_top/final/rseq_top.spef PATCH=$(ECO1)/patch/patch.tcl ECO_SETTINGS=eco/eco1/settings.tcl OUT=$(@D) \
	  $(call pnr,eco/apply_patch.tcl,$(@D)/apply.log)

eco1-patch: $(ECO1)/patch/patch.tcl
eco1-route: $(ECO1)/route/rseq_top.odb
.PHONY: eco1-patch eco1-route

# the flow's ECO stage on the patched database, then the final files and the GDS, as for the top
$(ECO1)/eco/key: $(ECO1)/route/key build/rseq_top/eco/key FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO1)/eco/rseq_top.odb: $(ECO1)/eco/key $(ECO1)/route/rseq_top.odb
	@mkdir -p $(@D)
	$(call backend_env,rseq_top) BUILD=$(ECO1) CORNERS='slow fast' $(call pnr,flow/common/eco.tcl,$(@D)/eco.log)

$(ECO1)/final/key: $(ECO1)/eco/key build/rseq_top/final/key FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO1)/final/rseq_top.odb $(ECO1)/final/rseq_top.def $(ECO1)/final/rseq_top.v $(ECO1)/final/rseq_top.spef &: \
    $(ECO1)/final/key $(ECO1)/eco/rseq_top.odb
	$(call backend_env,rseq_top) BUILD=$(ECO1) CORNERS='slow fast' $(call pnr,flow/common/finish.tcl,$(@D)/finish.log)

$(ECO1)/final/rseq_top.gds: $(ECO1)/final/key $(ECO1)/final/rseq_top.def build/rseq_top/final/gds.key
	$(call flow_env,rseq_top) LAYER_TECH=$(LAYER_TECH) CELL_GDS='$(CELL_GDS)' MACRO_GDS='$(rseq_top_MACRO_GDS)' \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' DEF=$(ECO1)/final/rseq_top.def GDS=$@ \
	  $(PIN) $(PYTHON_EXE) flow/common/gds.py > $(@D)/gds.log 2>&1

eco1-final: $(ECO1)/final/rseq_top.odb
eco1-gds: $(ECO1)/final/rseq_top.gds
.PHONY: eco1-final eco1-gds

# timing views and abstract of the patched top, one corner a session, from the constraints
# without driving cells that the release's views take
$(ECO1)/views/rseq_top_slow.lib $(ECO1)/views/rseq_top.lef &: build/rseq_top/views/rseq_top.sdc $(ECO1)/final/rseq_top.odb
	@mkdir -p $(@D)
	$(call backend_env,rseq_top) BUILD=$(ECO1) CORNERS=slow VIEW_STAGE=final SDC=$< LIBERTY=$(@D)/rseq_top_slow.lib \
	  ABSTRACT=$(@D)/rseq_top.lef $(call pnr,flow/common/views.tcl,$(@D)/slow.log)

$(ECO1)/views/rseq_top_%.lib: build/rseq_top/views/rseq_top.sdc $(ECO1)/final/rseq_top.odb
	@mkdir -p $(@D)
	$(call backend_env,rseq_top) BUILD=$(ECO1) CORNERS=$* VIEW_STAGE=final SDC=$< LIBERTY=$@ \
	  $(call pnr,flow/common/views.tcl,$(@D)/$*.log)

# constraints of each mode, and the netlist without fill and taps
$(ECO1)/handoff/rseq_top.func.sdc $(ECO1)/handoff/rseq_top.v &: $(ECO1)/final/rseq_top.odb $(ECO1)/final/rseq_top.spef
	@mkdir -p $(@D)
	$(call backend_env,rseq_top) BUILD=$(ECO1) CORNERS='$(HANDOFF_CORNERS)' SDC=sdc/rseq_top.func.sdc \
	  HANDOFF_SDC=$(@D)/rseq_top.func.sdc HANDOFF_NETLIST=$(@D)/rseq_top.v $(call pnr,flow/common/handoff.tcl,$(@D)/func.log)

$(ECO1)/handoff/rseq_top.shift.sdc: $(ECO1)/final/rseq_top.odb $(ECO1)/final/rseq_top.spef
	@mkdir -p $(@D)
	$(call backend_env,rseq_top) BUILD=$(ECO1) CORNERS='$(HANDOFF_CORNERS)' SDC=sdc/rseq_top.shift.sdc \
	  HANDOFF_SDC=$@ $(call pnr,flow/common/handoff.tcl,$(@D)/shift.log)

# hand-off copies, as make handoff writes them for the release's levels
ECO1_HANDOFF := build/handoff/rseq_top_eco1
ECO1_HANDOFF_FILES := $(addprefix $(ECO1_HANDOFF)/rseq_top,.gds .lef .v .func.sdc .shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

$(ECO1_HANDOFF)/rseq_top.gds: $(ECO1)/final/rseq_top.gds
$(ECO1_HANDOFF)/rseq_top.lef: $(ECO1)/views/rseq_top.lef
$(ECO1_HANDOFF)/rseq_top.v: $(ECO1)/handoff/rseq_top.v
$(ECO1_HANDOFF)/rseq_top.gds $(ECO1_HANDOFF)/rseq_top.lef $(ECO1_HANDOFF)/rseq_top.v:
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_HANDOFF)/rseq_top.%.sdc: $(ECO1)/handoff/rseq_top.%.sdc
	@mkdir -p $(@D)
	{ echo '# rseq_top with ECO 1, mode $*, written by make handoff from sdc/rseq_top.$*.sdc (ps, fF)'; \
	  sed 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $<; } > $@.next
	mv $@.next $@

$(ECO1_HANDOFF)/rseq_top_%.lib: $(ECO1)/views/rseq_top_%.lib
	@mkdir -p $(@D)
	{ echo '/* Estimate: timing through $(rseq_top_TYPICAL_ONLY) rests on their typical-only views at every corner. */'; \
	  cat $<; } > $@.next
	mv $@.next $@

$(ECO1_HANDOFF)/rseq_top_$(firstword $(HANDOFF_CORNERS)).spef: $(ECO1)/final/rseq_top.spef
	@mkdir -p $(@D)
	{ head -n 1 $<; echo '// One extraction for every corner ($(HANDOFF_CORNERS)), from the kit'"'"'s only rules file, written by make handoff'; \
	  tail -n +2 $<; } > $@.next
	mv $@.next $@

$(ECO1_HANDOFF)/rseq_top_%.spef: $(ECO1_HANDOFF)/rseq_top_$(firstword $(HANDOFF_CORNERS)).spef
	ln -f $< $@

$(ECO1_HANDOFF)/README.txt: $(ECO1_HANDOFF_FILES) build/handoff/rseq_top/README.txt
	{ echo 'rseq_top with ECO 1 (release 1.2) hand-off views, written by make handoff at commit $(HANDOFF_COMMIT).'; \
	  echo; \
	  echo 'The files are those of build/handoff/rseq_top, for the top with ECO 1: status words 28 to 31'; \
	  echo 'give each plane'"'"'s count of cells dropped because its buffer was full. The partition'"'"'s'; \
	  echo 'views are those of build/handoff/rseq_plane, which the ECO does not change.'; \
	  echo; \
	  sed -n '/^GDS/,$$p' build/handoff/rseq_top/README.txt; } > $@

handoff-rseq_top_eco1: $(ECO1_HANDOFF_FILES) $(ECO1_HANDOFF)/README.txt
handoff: handoff-rseq_top_eco1
.PHONY: handoff-rseq_top_eco1

# equivalence of the patched top's final netlist with the patched RTL. The checker runs in the real
# folder, which the key's stamp makes before the check's commands are expanded.
$(ECO1)/equivalence/key: $(ECO1)/final/key FORCE
	$(call stamp,$< tools/tools.mk tools/remove_ports.tcl,$(rseq_top_CLOCKS) $(rseq_top_CONSTANTS) $(rseq_top_REMOVED_PORTS))

$(ECO1)/equivalence/pass: $(ECO1)/equivalence/key $(ECO1)/handoff/rseq_top.v $(ECO1)/synth/rseq_top.v
	$(call equivalence_of,rseq_top,$(@D),$(ECO1)/handoff/rseq_top.v,$(ECO1_RTL),$(ECO1)/synth)
	touch $@

eco1-equivalence: $(ECO1)/equivalence/pass
.PHONY: eco1-equivalence

# any script on the ECO's databases, with the level's libraries and settings: make eco1-script SCRIPT=...
eco1-script:
	$(call backend_env,rseq_top) BUILD=$(ECO1) CORNERS='slow fast' $(call pnr,$(SCRIPT),$(ECO1)/$(notdir $(SCRIPT)).log)
.PHONY: eco1-script

# sign-off's [frozen] table, which sign-off itself compares with the committed copy
$(ECO1)/final/frozen.toml: $(ECO1)/final/rseq_top.def eco/frozen_table.py
	python3 eco/frozen_table.py build/rseq_top/final/rseq_top.def $< $@ 'u_core.u_status.full_drop_*'

# The project's own checks on the patched top, in a folder of their own: scan shift through every
# chain with the new registers, four states on the patched RTL, clocks against the top's aims
# (600 ps insertion, 70 ps within the top, 90 ps across the levels), flat timing and Gray buses.
ECO1_CHECKS := build/checks-eco1
ECO1_CHECK_TARGETS := check-scan-rseq_top check-xstate check-vt-rseq_top check-clocks check-flat check-gray
checks-eco1: $(ECO1)/final/rseq_top.v $(ECO1)/final/rseq_top.spef $(ECO1)/final/rseq_top.def
	$(MAKE) -k $(ECO1_CHECK_TARGETS) CHECKS=$(ECO1_CHECKS) \
	  rseq_top_CHECK_NETLIST=$(ECO1)/final/rseq_top.v rseq_top_CHECK_SPEF=$(ECO1)/final/rseq_top.spef \
	  rseq_top_CHECK_DEF=$(ECO1)/final/rseq_top.def CORE_CLOCK_LIMITS_PS='600 70 90' \
	  XSTATE_FILES='$(subst $(CHECKS)/,$(ECO1_CHECKS)/,$(foreach file,$(XSTATE_FILES),$(if $(filter rtl/% model/% tb/%,$(file)),$(ECO1_SRC)/$(file),$(file))))'
.PHONY: checks-eco1

# picture of the region that the patch changed: the ECO's cells red, removed cells blue
ECO1_PICTURE_LEFS = $(CELL_LEFS) $(rseq_top_MACRO_LEFS)
doc/images/rseq_top_eco1_region.png: build/rseq_top/final/rseq_top.def $(ECO1)/final/rseq_top.def eco/picture.py
	python3 eco/picture.py build/rseq_top/final/rseq_top.def $(ECO1)/final/rseq_top.def $@ \
	  '^(eco1_|u_core\.u_status\.full_drop)' 900 $(ECO1_PICTURE_LEFS)
eco1-picture: doc/images/rseq_top_eco1_region.png
.PHONY: eco1-picture
