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
