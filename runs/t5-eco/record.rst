Trial t5-eco: the background-skip step with the committed repair stage, on t5-tiebreak's database
===============================================================================================

``make -C flow eco-edit RUN=final ECO=background_skip`` with the scripts of
commit acda3f8 on ``final-tiebreak`` as trial t5-tiebreak wrote it
(``runs/t5-tiebreak/record.rst``), at 12 threads, from 00:55 to 01:48 UTC on
2026-12-23 (beside the tie-break step's sign-off and a CI run).

The stage's own lines::

   Repair: before slow setup 34.0 ps, hold 15.5 ps
   Repair: before fast setup 277.9 ps, hold 5.5 ps
   ECO: 228 cells added, 67 of them flops
   Repair: the edit changes 392 nets, estimated from placement
   Repair: edited slow setup 24.7 ps, hold -71.9 ps
   Repair: edited fast setup 276.9 ps, hold -55.9 ps
   Repair: hold repair keeps off 16 nets
   Repair: setup floor 34.0 ps at SS, 9 endpoints below it before hold repair
   Repair: hold repaired slow setup 24.7 ps, hold 15.5 ps
   Repair: hold repaired fast setup 276.9 ps, hold 5.5 ps
   Repair: 0 hold endpoints below zero after hold repair
   Repair: 261 cells added, 0 resized, 0 moved, 0 removed
   Repair: 427 nets with changed pins
   Repair: 427 nets with changed pins routed, 33065 other nets routed again
   eco_build: simulation check, 14420 registers, 0 differ, 0 absent

The edit itself took setup at SS from +34.0 to +24.7 ps on nine endpoints,
below the floor; the floor's check allows an endpoint its own lower slack
from before the hold repair, and the hold repair (33 cells) left them there
and brought hold from -71.9 ps at SS and -55.9 ps at FF (the edit's new
paths before their buffers) to +15.5 and +5.5 ps. The route from the guides
converged in five passes (20,308, 1,967, 1,061, 18, 0 violations) in 38.4
minutes at a peak of 30.0 GB.

Sign-off
--------

``signoff run signoff/moonrise_me_eco.toml -D run=final -j 10 --out
build/signoff/t5-eco`` started at 01:50; its result is below where it ended
before this record was committed.

Result (02:06): SIGNOFF FAIL on slack, rtl and record. Hold at FF -2.5 ps on
one endpoint, ``res_ready`` to ``u_mode/res_data[52]`` (func and shift); the
``rtl`` check reported 288 SAD registers different from the RTL, as on runs
c2-eco and c2-eco-2 (see the README); record: setup +29.8 ps (recorded
+5.1), 261 ECO cells (recorded 267). Setup +29.8 ps at SS, hold +15.5 ps at
SS, clock slew 59.1 ps at TT, nets_rerouted 31,039. Not yet diagnosed.

Diagnosis
---------

The failing path runs from the result stream's ready input through three of
the edit's cells (an INVx1, an AOI211x1 and an AO21x1) to the result
register's D pin. Timed in the flow's own session with sign-off's SS and FF
extraction of this database, it reads -2.2 ps at FF, with the same reference
pin for the port budget (a SAD register clocked at 198.0 ps at FF) and the
result register clocked at 234.6 ps as on the tie-break step's database, so
neither the port budget nor the tree moved. With only the path's four nets
estimated from placement again, the same session reads +8.0 ps::

   extracted   INVx1 15.11 ps   AOI211x1 18.10 ps   AO21x1 12.38 ps   slack -2.20 ps
   estimated   INVx1 20.38 ps   AOI211x1 22.76 ps   AO21x1 12.30 ps   slack +8.03 ps

The stage had repaired hold to 5 ps on that estimate, so the route took 10.2
ps from this path. Across the database the placement estimate is not biased
(sign-off's wire capacitance was 1.05 times the estimate's over a sample of
9,423 nets of two to twelve pins), but single nets scatter: one in ten had
less than 0.62 of its estimated wire capacitance, and small nets spread most.
An edit's paths are the only ones timed from such estimates, so the margin
for them is raised, not the step's margin for every path (which would again
buffer the base's own paths at 8 to 10 ps).

Since commit 272774d the repair stage finds the flops that an edit's nets
reach and, among them, those whose hold paths below 13 ps at either corner
pass through an edited net. During the hold repair each such flop's clock pin
carries a hold uncertainty of 16 ps in place of the constraints' 8 ps, so
that it is repaired to 13 ps, and the stage checks on one of them that its
slack moved by exactly 8 ps. Run to the end of the hold repair on this
trial's start databases (no route), the tie-break found 6 such flops and
added 6 buffers (264 cells in all), and background skip found 37 and added
55 buffers where this trial had 33 (283 cells in all); the result register's
path then reads +46.2 ps at FF with a buffer on the ready input's branch.

The ``rtl`` item is not explained by the edit: the netlist's SAD registers
and their cones are those of the tie-break step, on which the same check
proved every register, and the check reported 128 SAD registers of this
netlist without a partner in the RTL. It is the same failure as on runs
c2-eco and c2-eco-2, while c2-eco-3, c2-eco-4 and rel-eco passed with the
same SAD logic.
