# Stage rules common to every level, which flow/README.rst describes

.PHONY: FORCE
FORCE:

# A stage runs again only when the content of its inputs changes. Its key file is rewritten
# only then, so make sees a new date on the key and never on a touched source. The new key is
# written under the shell's process number, since two make calls can stamp the partition's keys
# at once when one of them builds the top.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.$$$$; \
  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# Environment that every stage script reads
flow_env = LEVEL=$(1) TOP=$($(1)_TOP) BUILD=build/$(1) LEVEL_DIR=flow/$(1) \
  RTL='$($(1)_RTL)' SDC=$(firstword $($(1)_SDC)) SDC_MODES='$($(1)_SDC)' \
  TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' SLOW_LIBS='$(SLOW_LIBS)' \
  MACRO_LEFS='$($(1)_MACRO_LEFS)' MACRO_LIBS='$($(1)_MACRO_LIBS)' \
  RC_TCL=$(RC_TCL) TRACKS_TCL=$(TRACKS_TCL) DONT_USE='$(DONT_USE)' THREADS=$(THREADS)

PNR_COMMON := flow/common/read.tcl flow/common/constraints.tcl

define level_rules

# synthesis. A hardened block's views are prerequisites, so make builds them first, and their
# content is in the key, so new views start the level again from synthesis.
build/$(1)/synth/key: $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS) FORCE
	$$(call stamp,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS) tools/synth.tcl,$$(TOOL_VERSIONS) $$(SLOW_LIBS) $$(DONT_USE))

build/$(1)/synth/$$($(1)_TOP).v: build/$(1)/synth/key
	$$(call flow_env,$(1)) SYNTH_DIR=build/$(1)/synth $$(call synthesize,build/$(1)/synth/synth.log)

# floorplan: outline, pins, taps and grid. The level's back-end settings and clock trees are left
# out of the key.
$(1)_SCRIPTS := $$(filter-out flow/$(1)/backend.tcl flow/$(1)/clock_tree.tcl flow/$(1)/scan_clock.tcl,$$(wildcard flow/$(1)/*.tcl))
build/$(1)/floorplan/key: build/$(1)/synth/key FORCE
	$$(call stamp,$$< $$(PNR_COMMON) flow/common/floorplan.tcl flow/common/spares.tcl flow/common/spare_check.tcl $$($(1)_SCRIPTS) $$($(1)_SDC))

build/$(1)/floorplan/$(1).odb: build/$(1)/floorplan/key build/$(1)/synth/$$($(1)_TOP).v
	$$(call flow_env,$(1)) $$(call pnr,flow/common/floorplan.tcl,build/$(1)/floorplan/floorplan.log)

# scan flops swapped in
build/$(1)/floorplan/scan.key: build/$(1)/floorplan/key FORCE
	$$(call stamp,$$< flow/common/scan_insert.tcl)

build/$(1)/floorplan/scan.odb: build/$(1)/floorplan/scan.key build/$(1)/floorplan/$(1).odb
	$$(call flow_env,$(1)) $$(call pnr,flow/common/scan_insert.tcl,build/$(1)/floorplan/scan.log)

# global placement and the flow's checks
build/$(1)/place/global.key: build/$(1)/floorplan/scan.key FORCE
	$$(call stamp,$$< flow/common/global_place.tcl flow/common/checks.tcl)

build/$(1)/place/global.odb: build/$(1)/place/global.key build/$(1)/floorplan/scan.odb
	$$(call flow_env,$(1)) $$(call pnr,flow/common/global_place.tcl,build/$(1)/place/global.log)

# scan chains by location
build/$(1)/place/stitched.key: build/$(1)/place/global.key FORCE
	$$(call stamp,$$< flow/common/scan_stitch.tcl)

build/$(1)/place/stitched.odb: build/$(1)/place/stitched.key build/$(1)/place/global.odb
	$$(call flow_env,$(1)) $$(call pnr,flow/common/scan_stitch.tcl,build/$(1)/place/stitched.log)

# detailed placement and timing at placement
build/$(1)/place/key: build/$(1)/place/stitched.key FORCE
	$$(call stamp,$$< flow/common/detail_place.tcl flow/common/timing.tcl)

build/$(1)/place/$(1).odb: build/$(1)/place/key build/$(1)/place/stitched.odb
	$$(call flow_env,$(1)) $$(call pnr,flow/common/detail_place.tcl,build/$(1)/place/detail.log)

# floorplan and scan targets, on the stitched and on the placed design
build/$(1)/place/stitched.targets.key: build/$(1)/place/stitched.key FORCE
	$$(call stamp,$$< flow/common/check_floorplan.tcl flow/common/spare_check.tcl)

build/$(1)/place/$(1).targets.key: build/$(1)/place/key FORCE
	$$(call stamp,$$< flow/common/check_floorplan.tcl flow/common/spare_check.tcl)

build/$(1)/place/%.targets: build/$(1)/place/%.targets.key build/$(1)/place/%.odb
	$$(call flow_env,$(1)) DATABASE=build/$(1)/place/$$*.odb REPORT=$$@.next $$(call pnr,flow/common/check_floorplan.tcl,$$@.log)
	mv $$@.next $$@

# picture of the placed layout
build/$(1)/place/picture.key: build/$(1)/place/key FORCE
	$$(call stamp,$$< flow/common/picture.tcl)

build/$(1)/place/$(1).png: build/$(1)/place/picture.key build/$(1)/place/$(1).odb
	$$(call flow_env,$(1)) DEF=build/$(1)/place/$(1).def IMAGE=$$@ $$(call picture,flow/common/picture.tcl,build/$(1)/place/picture.log)

# equivalence of the stitched netlist with the RTL
build/$(1)/equivalence/key: build/$(1)/place/stitched.key FORCE
	$$(call stamp,$$< $$($(1)_RTL) tools/tools.mk tools/remove_ports.tcl,$$($(1)_CLOCKS) $$($(1)_CONSTANTS) $$($(1)_REMOVED_PORTS))

build/$(1)/equivalence/pass: build/$(1)/equivalence/key build/$(1)/place/stitched.odb
	$$(call equivalence,$(1))
	touch $$@

# sign-off's early checks on the stitched layout, with the other corners' views of the blocks
$(1)-early: build/$(1)/place/stitched.odb $$($(1)_SIGNOFF_VIEWS)
	$(PIN) signoff run signoff/$(1).toml -j $(THREADS) --early build/$(1)/place/stitched.def --out build/$(1)/signoff-early

# the spare check seen to fail on bad copies of the placed database
$(1)-spares-test: build/$(1)/place/$(1).odb
	$$(call flow_env,$(1)) DATABASE=$$< $$(call pnr,tests/cases/spares/bad_spares.tcl,build/$(1)/place/spares_test.log)
	grep '^spares' build/$(1)/place/spares_test.log

$(1)-synth: build/$(1)/synth/$$($(1)_TOP).v
$(1)-floorplan: build/$(1)/floorplan/scan.odb
$(1)-place: build/$(1)/place/$(1).odb build/$(1)/place/$(1).targets
$(1)-picture: build/$(1)/place/$(1).png
$(1)-ci-flow: build/$(1)/place/stitched.targets build/$(1)/equivalence/pass
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-picture $(1)-ci-flow $(1)-early $(1)-spares-test

endef
