r03: the flow stops on each fault it must catch
===============================================

The flow through global placement must fail on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro and an unconnected supply. Each fault was planted once in a copy of the flow on the r02 database,
and each run ended with an error. The copies are not kept.

=============================  =========================================  ==============================================
Fault planted                  Where                                      The run ended with
=============================  =========================================  ==============================================
A false path to a port that    ``constraints/func.sdc`` copy, last line   ``[ERROR STA-0366] port 'xbar_nothing' not
does not exist                                                            found``, at the floorplan
``reg_ack`` without its        ``flow/place.tcl`` copy, before the        ``check_setup: 1 unconstrained endpoint(s),
output delay                   checks                                     first reg_ack``
A flow SRAM moved off the      ``flow/place.tcl`` copy, before the        ``macro u_egress_select.g_bank\[0\].u_sram.u_macro
core                           checks                                     lies outside the core``
The VDD pin of one cell        ``flow/place.tcl`` copy, before the        ``supply pin _32420_/VDD is not connected``
disconnected                   checks
=============================  =========================================  ==============================================

The router's strict mode stops at the first two on its own. The unconstrained endpoint was also run without it,
and the flow's own check then stopped the run::

    Error: place_unconstrained.tcl, 28 unconstrained endpoints, see .../unconstrained.txt

The floorplan check (``scripts/check_floorplan.tcl``) is run on a layout with planted faults by
``make check-floorplan-bad``, from ``tests/cases/floorplan_bad.tcl``, in every CI pass. On r02 it failed five
items: the staging SRAM turned to R0, its channel and column, 1,624 cells in its halo, and ``link_valid`` on the
east edge.
