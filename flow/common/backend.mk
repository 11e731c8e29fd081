# Back-end stage rules common to every level: clock tree, routing, final files, GDS, views and the
# routed picture. The Makefile applies them to each level of LEVELS after the level includes.

TYPICAL_LIBS := $(call cell_libs,TT)
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

# The fakeram and fakeregfile macros ship no layout, so sign-off takes them as black boxes.
GDS_ALLOW_EMPTY := fake.*

# Environment of the back-end scripts: the flow's, the libraries of each corner and the extraction rules
backend_env = $(call flow_env,$(1)) \
  LIBS_slow='$(SLOW_LIBS) $($(1)_MACRO_LIBS)' \
  LIBS_fast='$(FAST_LIBS) $($(1)_FAST_MACRO_LIBS)' \
  LIBS_typical='$(TYPICAL_LIBS) $($(1)_TYPICAL_MACRO_LIBS)' \
  RCX_RULES=$(RCX_RULES)

BACKEND_COMMON := flow/common/read_scenes.tcl flow/common/stage_report.tcl flow/common/spare_check.tcl

define backend_rules

# A hardened block's views sit beside each other by corner, and the memories have one view.
$(1)_FAST_MACRO_LIBS ?= $$(subst _slow.lib,_fast.lib,$$($(1)_MACRO_LIBS))
$(1)_TYPICAL_MACRO_LIBS ?= $$(subst _slow.lib,_typical.lib,$$($(1)_MACRO_LIBS))
$(1)_MACRO_GDS ?=
$(1)_VIEWS_FROM ?= final

# clock tree and timing repair. The other corners' views of a hardened block are built first and
# their content is in the key, as the slow one's is in synthesis's.
build/$(1)/cts/key: build/$(1)/place/key $$($(1)_FAST_MACRO_LIBS) $$($(1)_TYPICAL_MACRO_LIBS) FORCE
	$$(call stamp,$$< $$(BACKEND_COMMON) flow/common/cts.tcl flow/common/scan_reorder.tcl flow/common/hold_classes.tcl flow/$(1)/backend.tcl $$(wildcard flow/$(1)/clock_tree.tcl flow/$(1)/scan_clock.tcl flow/$(1)/crossing_hold.tcl tools/hooks/*.tcl) $$($(1)_FAST_MACRO_LIBS) $$($(1)_TYPICAL_MACRO_LIBS),$$(FAST_LIBS) $$(TYPICAL_LIBS))

build/$(1)/cts/$(1).odb: build/$(1)/cts/key build/$(1)/place/$(1).odb
	$$(call backend_env,$(1)) CORNERS='slow fast' $$(call pnr,flow/common/cts.tcl,build/$(1)/cts/cts.log)

# global route and repair, which stop on overflow or on timing far from met
build/$(1)/route/global.key: build/$(1)/cts/key FORCE
	$$(call stamp,$$< flow/common/global_route.tcl)

build/$(1)/route/global.odb: build/$(1)/route/global.key build/$(1)/cts/$(1).odb
	$$(call backend_env,$(1)) CORNERS='slow fast' $$(call pnr,flow/common/global_route.tcl,build/$(1)/route/global.log)

# detailed route, antennas and fill
build/$(1)/route/key: build/$(1)/route/global.key FORCE
	$$(call stamp,$$< flow/common/detail_route.tcl)

build/$(1)/route/$(1).odb: build/$(1)/route/key build/$(1)/route/global.odb
	$$(call backend_env,$(1)) CORNERS='slow fast' $$(call pnr,flow/common/detail_route.tcl,build/$(1)/route/detail.log)

# ECO on the extracted routes: sizing, buffers and incremental routing where a miss is left,
# else the routed database as it is
build/$(1)/eco/key: build/$(1)/route/key FORCE
	$$(call stamp,$$< flow/common/eco.tcl $$(wildcard flow/$(1)/eco.tcl),$$(RCX_RULES))

build/$(1)/eco/$(1).odb: build/$(1)/eco/key build/$(1)/route/$(1).odb
	$$(call backend_env,$(1)) CORNERS='slow fast' $$(call pnr,flow/common/eco.tcl,build/$(1)/eco/eco.log)

# final database, DEF, netlist and parasitics
build/$(1)/final/key: build/$(1)/eco/key FORCE
	$$(call stamp,$$< flow/common/finish.tcl,$$(RCX_RULES))

build/$(1)/final/$(1).odb build/$(1)/final/$(1).def build/$(1)/final/$(1).v build/$(1)/final/$(1).spef &: build/$(1)/final/key build/$(1)/eco/$(1).odb
	$$(call backend_env,$(1)) CORNERS='slow fast' $$(call pnr,flow/common/finish.tcl,build/$(1)/final/finish.log)

# GDS from the DEF and the cells' and macros' own layouts
build/$(1)/final/gds.key: build/$(1)/final/key $$($(1)_MACRO_GDS) FORCE
	$$(call stamp,$$< flow/common/gds.py $$($(1)_MACRO_GDS),$$(LAYER_TECH) $$(CELL_GDS) $$(GDS_ALLOW_EMPTY))

build/$(1)/final/$(1).gds: build/$(1)/final/gds.key build/$(1)/final/$(1).def
	$$(call flow_env,$(1)) LAYER_TECH=$$(LAYER_TECH) CELL_GDS='$$(CELL_GDS)' MACRO_GDS='$$($(1)_MACRO_GDS)' \
	  GDS_ALLOW_EMPTY='$$(GDS_ALLOW_EMPTY)' DEF=build/$(1)/final/$(1).def GDS=$$@ \
	  $$(PIN) $$(PYTHON_EXE) flow/common/gds.py > build/$(1)/final/gds.log 2>&1

# Views for the level above, one corner a run, since with several corners loaded every view gets
# the slow clock-to-output. Their constraints leave out the driving cells, which the timing
# model would count into every arc. $(1)_VIEWS_FROM = place or cts gives early views to a trial
# of the level above.
build/$(1)/views/key: build/$(1)/$$($(1)_VIEWS_FROM)/key FORCE
	$$(call stamp,$$< $$(BACKEND_COMMON) flow/common/views.tcl $$(firstword $$($(1)_SDC)),$$($(1)_VIEWS_FROM) $$(TYPICAL_LIBS))

build/$(1)/views/$(1).sdc: build/$(1)/views/key
	grep -v set_driving_cell $$(firstword $$($(1)_SDC)) > $$@

build/$(1)/views/$(1)_slow.lib build/$(1)/views/$(1).lef &: build/$(1)/views/$(1).sdc build/$(1)/$$($(1)_VIEWS_FROM)/$(1).odb
	$$(call backend_env,$(1)) CORNERS=slow VIEW_STAGE=$$($(1)_VIEWS_FROM) SDC=$$< LIBERTY=build/$(1)/views/$(1)_slow.lib \
	  ABSTRACT=build/$(1)/views/$(1).lef $$(call pnr,flow/common/views.tcl,build/$(1)/views/slow.log)

build/$(1)/views/$(1)_%.lib: build/$(1)/views/$(1).sdc build/$(1)/$$($(1)_VIEWS_FROM)/$(1).odb
	$$(call backend_env,$(1)) CORNERS=$$* VIEW_STAGE=$$($(1)_VIEWS_FROM) SDC=$$< LIBERTY=$$@ \
	  $$(call pnr,flow/common/views.tcl,build/$(1)/views/$$*.log)

# picture of the routed level
build/$(1)/final/picture.key: build/$(1)/final/key FORCE
	$$(call stamp,$$< flow/common/picture.tcl)

build/$(1)/final/$(1).png: build/$(1)/final/picture.key build/$(1)/final/$(1).def
	$$(call flow_env,$(1)) DEF=build/$(1)/final/$(1).def IMAGE=$$@ $$(call picture,flow/common/picture.tcl,build/$(1)/final/picture.log)

# Eight colours keep the committed picture small.
doc/images/$(1)_routed.png: build/$(1)/final/$(1).png
	convert $$< -colors 8 $$@

# the routed level's cells with its spare groups marked, drawn from the final DEF
doc/images/$(1)_spares.png: build/$(1)/final/$(1).def eco/picture.py
	python3 eco/picture.py $$< $$< $$@ '^spare_' 900 $$(CELL_LEFS) $$($(1)_MACRO_LEFS)

$(1)-cts: build/$(1)/cts/$(1).odb
$(1)-route: build/$(1)/route/$(1).odb
$(1)-eco: build/$(1)/eco/$(1).odb
$(1)-final: build/$(1)/final/$(1).odb
$(1)-gds: build/$(1)/final/$(1).gds
$(1)-views: build/$(1)/views/$(1)_slow.lib build/$(1)/views/$(1)_fast.lib build/$(1)/views/$(1)_typical.lib
$(1)-routed-picture: doc/images/$(1)_routed.png
$(1)-spares-picture: doc/images/$(1)_spares.png
.PHONY: $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-gds $(1)-views $(1)-routed-picture $(1)-spares-picture

endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))
