# Hand-off views of each level for chip integration, under build/handoff/LEVEL/

HANDOFF_LEVELS := rseq_plane rseq_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no), with local changes)

define handoff_rules

$(1)_HANDOFF_MODES := $$(patsubst sdc/$(1).%.sdc,%,$$($(1)_SDC))
$(1)_HANDOFF_FILES := $$(addprefix build/handoff/$(1)/,$(1).gds $(1).lef $(1).v \
  $$(foreach corner,$$(HANDOFF_CORNERS),$(1)_$$(corner).lib $(1)_$$(corner).spef) \
  $$(foreach mode,$$($(1)_HANDOFF_MODES),$(1).$$(mode).sdc) README.txt)

# Macros with one typical view, whose timing makes every corner's view an estimate
$(1)_TYPICAL_ONLY := $$(basename $$(notdir $$(filter-out %_slow.lib,$$($(1)_MACRO_LIBS))))

# constraints of each mode, and the netlist with the first, at every corner
build/$(1)/handoff/key: build/$(1)/final/key FORCE
	$$(call stamp,$$< $$(BACKEND_COMMON) flow/common/constraints.tcl flow/common/handoff.tcl $$($(1)_SDC),$$(HANDOFF_CORNERS))

build/$(1)/handoff/$(1).$$(firstword $$($(1)_HANDOFF_MODES)).sdc build/$(1)/handoff/$(1).v &: build/$(1)/handoff/key \
    build/$(1)/final/$(1).odb build/$(1)/final/$(1).spef $$($(1)_FAST_MACRO_LIBS) $$($(1)_TYPICAL_MACRO_LIBS)
	$$(call backend_env,$(1)) CORNERS='$$(HANDOFF_CORNERS)' SDC=$$(firstword $$($(1)_SDC)) \
	  HANDOFF_SDC=build/$(1)/handoff/$(1).$$(firstword $$($(1)_HANDOFF_MODES)).sdc HANDOFF_NETLIST=build/$(1)/handoff/$(1).v \
	  $$(call pnr,flow/common/handoff.tcl,build/$(1)/handoff/$$(firstword $$($(1)_HANDOFF_MODES)).log)

build/$(1)/handoff/$(1).%.sdc: build/$(1)/handoff/key build/$(1)/final/$(1).odb build/$(1)/final/$(1).spef \
    $$($(1)_FAST_MACRO_LIBS) $$($(1)_TYPICAL_MACRO_LIBS)
	$$(call backend_env,$(1)) CORNERS='$$(HANDOFF_CORNERS)' SDC=sdc/$(1).$$*.sdc HANDOFF_SDC=$$@ \
	  $$(call pnr,flow/common/handoff.tcl,build/$(1)/handoff/$$*.log)

.SECONDARY: $$(foreach mode,$$($(1)_HANDOFF_MODES),build/$(1)/handoff/$(1).$$(mode).sdc)

# copies of the layout, the abstract, the netlist and the constraints
build/handoff/$(1)/$(1).gds: build/$(1)/final/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

build/handoff/$(1)/$(1).lef: build/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

build/handoff/$(1)/$(1).v: build/$(1)/handoff/$(1).v
	@mkdir -p $$(@D)
	cp $$< $$@

# The timer names the slow library in every driving cell, which would hold the fast corner's
# inputs to slow edges, so the library is left to each corner.
build/handoff/$(1)/$(1).%.sdc: build/$(1)/handoff/$(1).%.sdc
	@mkdir -p $$(@D)
	{ echo '# $(1), mode $$*, written by make handoff from sdc/$(1).$$*.sdc (ps, fF)'; \
	  sed 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $$<; } > $$@.next
	mv $$@.next $$@

# Liberty of each corner, marked as an estimate where it rests on a typical-only macro view
build/handoff/$(1)/$(1)_%.lib: build/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	{ $$(if $$($(1)_TYPICAL_ONLY),echo '/* Estimate: timing through $$($(1)_TYPICAL_ONLY) rests on their typical-only views at every corner. */';) \
	  cat $$<; } > $$@.next
	mv $$@.next $$@

# The kit has one set of extraction rules, so the level is extracted once, in the flow's final
# stage, and every corner's file is a link to that one extraction.
build/handoff/$(1)/$(1)_$$(firstword $$(HANDOFF_CORNERS)).spef: build/$(1)/final/$(1).spef
	@mkdir -p $$(@D)
	{ head -n 1 $$<; echo '// One extraction for every corner ($$(HANDOFF_CORNERS)), from the kit'"'"'s only rules file, written by make handoff'; \
	  tail -n +2 $$<; } > $$@.next
	mv $$@.next $$@

build/handoff/$(1)/$(1)_%.spef: build/handoff/$(1)/$(1)_$$(firstword $$(HANDOFF_CORNERS)).spef
	ln -f $$< $$@

build/handoff/$(1)/README.txt: $$(filter-out %/README.txt,$$($(1)_HANDOFF_FILES))
	{ echo '$(1) hand-off views, written by make handoff at commit $$(HANDOFF_COMMIT).'; \
	  echo; \
	  echo 'GDS       $(1).gds'; \
	  echo 'LEF       $(1).lef (abstract)'; \
	  echo 'Netlist   $(1).v (final, without fill and tap cells)'; \
	  echo 'Liberty   $$(foreach corner,$$(HANDOFF_CORNERS),$(1)_$$(corner).lib)'; \
	  echo 'SPEF      $$(foreach corner,$$(HANDOFF_CORNERS),$(1)_$$(corner).spef)'; \
	  echo 'SDC       $$(foreach mode,$$($(1)_HANDOFF_MODES),$(1).$$(mode).sdc)'; \
	  echo; \
	  echo 'Each Liberty file is written in a session with its corner alone, from the functional'; \
	  echo 'constraints without driving cells. The SDC files are the constraints of each mode as'; \
	  echo 'the timer holds them on the final netlist, with the port budgets referred to a register'; \
	  echo 'chosen from the extracted clock arrival at the three corners.'; \
	  echo; \
	  echo 'SPEF: the kit has one extraction rules file, so the level is extracted once, and the'; \
	  echo 'three corner files are links to that one extraction. The corners share it.'; \
	  $$(if $$($(1)_TYPICAL_ONLY),echo; \
	  echo 'Estimate: the Liberty files rest on the typical-only views of $$($(1)_TYPICAL_ONLY)'; \
	  echo 'at every corner. Each file says so in its first line.';) \
	} > $$@

handoff-$(1): $$($(1)_HANDOFF_FILES)
.PHONY: handoff-$(1)

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))
