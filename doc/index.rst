Abeokuta-RSEQ
=============

Abeokuta-RSEQ is the four-plane fabric receive port and resequencer of a
line card's fabric interface, built in ASAP7 at 948.66 MHz.

* :doc:`spec` gives the design, its ordering rule, floorplan, clocking and
  budgets.
* :doc:`interface` specifies the ports, the wire format, the configuration
  and the resets.
* :doc:`plane` describes the plane partition's pipelines.
* :doc:`top` describes the top's pipelines and the access plan of each
  memory.
* :doc:`floorplan` gives the floorplan of both levels.
* :doc:`models` describes the Murphi models of the ordering rule and the
  top's pipeline.
* :doc:`integration` holds the notes for chip integration.
* :doc:`design_review` lists the faults found in the plan and the runs that
  cover them.
