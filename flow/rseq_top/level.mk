# rseq_top: the top, with the four plane partitions as hardened blocks

rseq_top_TOP := rseq_top
rseq_top_RTL ?= rtl/rseq_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
rseq_top_SDC := sdc/rseq_top.func.sdc sdc/rseq_top.shift.sdc

# The partition enters as its abstract and its slow timing view.
rseq_top_PLANE_VIEWS ?= build/rseq_plane/views
rseq_top_MEMORIES := fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64
rseq_top_MACRO_LEFS := $(foreach memory,$(rseq_top_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef) \
  $(rseq_top_PLANE_VIEWS)/rseq_plane.lef
rseq_top_MACRO_LIBS := $(foreach memory,$(rseq_top_MEMORIES),$(LIB_DIR)/$(memory).lib) \
  $(rseq_top_PLANE_VIEWS)/rseq_plane_slow.lib

# Sign-off times the top at every corner, so it also reads the partition's other views.
rseq_top_SIGNOFF_VIEWS := $(rseq_top_PLANE_VIEWS)/rseq_plane_fast.lib $(rseq_top_PLANE_VIEWS)/rseq_plane_typical.lib

# The top's GDS takes in the routed partition's.
rseq_top_MACRO_GDS := build/rseq_plane/final/rseq_plane.gds

# equivalence: every clock, scan held off, and the outputs that stitching adds
rseq_top_CLOCKS := core_clk $(foreach lane,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,rx_lclk$(lane)) scan_clk
rseq_top_CONSTANTS := scan_en:0 scan_mode:0
rseq_top_REMOVED_PORTS := scan_out

LEVELS += rseq_top
$(eval $(call level_rules,rseq_top))

# Eight colours keep the committed picture small. Dithering would mix the grey cells with the
# green memories, so it is off.
doc/images/rseq_top_placed.png: build/rseq_top/place/rseq_top.png
	convert $< +dither -colors 8 $@
