# rseq_plane: the plane partition

rseq_plane_TOP := rseq_plane
rseq_plane_RTL ?= rtl/rseq_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/plane/*.sv))
rseq_plane_SDC := sdc/rseq_plane.func.sdc sdc/rseq_plane.shift.sdc
rseq_plane_MACRO_LEFS :=
rseq_plane_MACRO_LIBS :=

# equivalence: every clock, scan held off, and the outputs that stitching adds
rseq_plane_CLOCKS := core_clk rx_lclk0 rx_lclk1 rx_lclk2 rx_lclk3 scan_clk
rseq_plane_CONSTANTS := scan_en:0 scan_mode:0
rseq_plane_REMOVED_PORTS := scan_out

LEVELS += rseq_plane
$(eval $(call level_rules,rseq_plane))
