# Top outline from the partition and the buffer macros

proc size_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "floorplan: no master $master_name is loaded"
    }
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Grid
set site_width 0.054
set row_height 0.270

lassign [size_of rseq_plane] plane_width plane_height
lassign [size_of fakeram7_64x256] buffer_width buffer_height

# Outline
# A slice column is two buffer macros with their pin edges facing a channel
# that holds the write registers, the plane mux and the hold buffers. The
# height is the sum of the bands, from the egress band up to the north band.
set slice_width [expr {2 * $buffer_width + $channel}]
set die_width [expr {4 * $slice_width + $island}]
set die_height [expr {$egress_band + 2 * $buffer_height + $row_band + $plane_height + $north_band}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
# The rows stop one row short of the south and north edges. A VSS rail on the
# die's edge gets no vias from the grid generator, so the row along the south
# edge, which holds egress registers, was fed only along its M1 and M2 rails
# and dropped 5.4% on VSS.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
puts [format "floorplan: top %.3f x %.3f um, slice column %.2f um, island %.2f um" \
    $die_width $die_height $slice_width $island]
