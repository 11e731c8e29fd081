# constraints of the flow's mode

# A query in the constraints that matches nothing stops the stage, since the timer would only warn.
proc strict_query {query args} {
  set found [::loose_$query {*}$args]
  if {![llength $found] && "-quiet" ni $args} {
    error "constraints: '$query $args' matches nothing"
  }
  return $found
}

foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query ::loose_$query
  interp alias {} ::$query {} strict_query $query
}
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  interp alias {} ::$query {}
  rename ::loose_$query ::$query
}

source $::env(RC_TCL)
