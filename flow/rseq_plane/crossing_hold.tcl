# Synchronizer inputs of the elastic buffers
# In shift mode the lane domains take scan_clk at the partition's scan_clk pin and the core domain
# at its core_clk pin. The partition is repaired with both pins switching together, but the top
# balances them only to within one of its delay buffers, and either may come first. Flat timing of
# the top found the Gray pointers into the core 2.6 ps short of hold where scan_clk came first, and
# the read pointers out of it 19 ps short where it came last. Every synchronizer input of the
# buffers therefore takes a hold cell, the same on every bit of a bus. The top's balance stops
# with scan_clk up to one of its delay buffers late, so the read pointers take the larger cell.
set crossing_inputs {}
foreach {sync cell} [list u_read_pointer_sync $read_pointer_hold_cell u_write_pointer_sync $crossing_hold_cell \
    u_drop_count_sync $crossing_hold_cell u_lane_up_sync $crossing_hold_cell] {
  foreach flop [get_cells -filter "is_sequential == 1" g_lane*.u_buffer.$sync.first_stage*] {
    lappend crossing_inputs [get_full_name [get_pins -of_objects $flop -filter "lib_pin_name == D"]] $cell
  }
}
if {[llength $crossing_inputs] != 2 * 4 * (4 + 4 + 8 + 1)} {
  error "crossing hold: [expr {[llength $crossing_inputs] / 2}] synchronizer inputs found, 68 expected"
}
foreach {pin cell} $crossing_inputs {
  set flop [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  set location [lmap value [$flop getLocation] { ord::dbu_to_microns $value }]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
    -location $location -buffer_name crossing_hold -net_name crossing_hold
}
set_dont_touch [get_cells crossing_hold*]
puts "crossing hold: [expr {[llength $crossing_inputs] / 2}] synchronizer inputs take a hold cell"
