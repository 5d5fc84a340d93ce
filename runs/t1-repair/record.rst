Trial t1-repair: hold repair with a setup floor, and a route of the changed nets only (first attempt)
=====================================================================================================

Run ``t1-repair`` is the base's repair stage (``flow/routed_repair.tcl``) in a
new form, tried on the routed database of run ``rel`` (``final``, the
database of release 1.0 before its repair) with sign-off's SS and FF
parasitics of that database, at 12 threads. It tried three changes at once:

* hold repair with a setup floor at SS equal to the worst setup slack of the
  start (``repair_timing -hold -setup_margin``), and a check afterwards that
  no endpoint ended more than 1 ps below the floor, or below its own slack
  where that was lower;
* the edit timed before its route, with the parasitics of every new or
  changed net estimated (placement for an ECO edit, global route after the
  repair) and sign-off's extraction kept for all other nets;
* a detailed route of the nets with changed pins only, every other net
  keeping its wires. The router's pin access was run on the routed cells
  before any edit (``pin_access``), so that every kept wire ends on an access
  point that the router knows, and the route then ran with
  ``detailed_route -no_pin_access``.

What the run printed
--------------------

The figures below were read off the stage's log while it ran. The machine
that ran it was replaced before the route ended, and its build folder and log
went with it, so they cannot be read again.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - sign-off's parasitics read, before the repair
     - setup +28.1 ps at SS, hold -1.7 ps at FF, equal to sign-off's figures
       for ``final``
   * - pin access on the routed cells
     - 471 unique instances, 73,825 pins scanned, 0 standard-cell pins
       without an access point, 6.5 minutes; the same counts as the flow's
       own route stage
   * - hold repair at a 10 ps margin with a setup floor of 28.1 ps
     - 74 hold endpoints found, 68 buffers inserted; setup at SS stayed
       +28.1 ps, hold at FF went from -1.7 to +10.1 ps; 0 endpoints below the
       floor, 0 hold endpoints below zero
   * - cells
     - 68 added, 0 resized, 0 moved, 0 removed
   * - nets with changed pins
     - 136
   * - timing with global-route estimates for those 136 nets
     - setup +28.1 ps at SS, hold +10.1 ps at FF
   * - detailed route, pass 0 (about 4 minutes for each tenth of the die,
       28 GB)
     - 437 violations at 30 to 40% of the pass, then
       ``[ERROR DRT-1231] Pin u_sad/g_column\[1\].u_column/lower_q\[0\]\[4\]$_DFF_P_/SE does not have access point``
       at 60 to 70% of the pass, with 730 violations at 70%

Findings
--------

* The setup floor works as intended on this database: release 1.0's repair
  took the worst setup at SS from +28.1 to +7.2 ps with one hold buffer on
  the path from the queue's head slot to the MV predictor's clock gate, and
  this repair, at the same hold margin, left it at +28.1 ps with 68 buffers
  instead of 67.
* An access-point set computed before the edit does not keep the router
  going: the same error as in trials r11-repair and c2-eco-2 came back, again
  on a scan pin of an unchanged SAD-column flop. Pin access on the cells as
  routed is therefore not the cause by itself. This record first concluded
  that the edit changes a kept pin's access points; trial t2-repair showed
  that it does not (no pin's access points changed, and the pin's access
  point is the one the route stage stored): the router's incremental mode
  stops where a kept wire meets a wide pin away from its access points
  (``runs/t2-repair/record.rst``).

Not run
-------

The route did not end, so there is no routed database, no sign-off run and no
count of nets routed again. The pin in the error was not examined (which net
it is on, whether that net's pins changed, whether a new buffer abuts its
cell), since the database was lost with the machine.
