rseq_plane, the flow's checks on bad inputs
============================================

Each check that the flow makes was run once on a broken input, to see it stop the flow. All
runs started from the partition's own databases, and the broken inputs stayed in the build
folder. The log lines are in ``tools/logs/flow_checks_failing.txt``.

================================= ======================================== ===================
Broken input                      Check                                    Outcome
================================= ======================================== ===================
A Gray pointer exception naming   strict queries in                        stage stopped
``first_stag*x``                  ``flow/common/constraints.tcl``
Row outputs without an output     unconstrained endpoints in               258 endpoints,
delay                             ``flow/common/checks.tcl``               stage stopped
A fakeram macro left placed,      macro checks                             3 macro faults and
turned R90 and across the core                                             2 loose supplies
edge
One cell's VDD pin taken off      supply checks                            stage stopped
its net
Settings asking 50% and 2:1       ``flow/common/check_floorplan.tcl``      utilization and
                                                                           outline FAIL
One AND2 of the stitched          equivalence                              exit 2, no proof
netlist made an OR2
================================= ======================================== ===================

Two findings changed the flow, both made on the stand-in netlist that served before the RTL
existed. A swapped scan flop first left its scan input and enable unconnected until stitching,
and check_setup counted 7,556 of those pins as unconstrained endpoints. The swap now ties the enable to ``scan_en``, which case analysis holds, and each
scan input to the flop's own output until the chains are stitched. The grid check also
reported every cell as cut off the rails after global placement, where cells are not yet on
their rows, so that check runs with ``-floorplanning`` there and in full after detailed
placement.

The equivalence check needed five and a half minutes to give up on the broken netlist, against
eight seconds to prove the clean one. It names the missing reset as the reason it found no
proof, so a broken netlist fails by time and by exit code, not by a counterexample.
