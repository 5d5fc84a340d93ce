Trial t5-tiebreak: the tie-break step with the committed repair stage, on t5-repair's database
=============================================================================================

``make -C flow eco-edit RUN=final ECO=tiebreak`` with the scripts of commit
acda3f8 (full reroute, setup floor, the edit's nets estimated before the
route) on ``final-repair`` as trial t5-repair wrote it
(``runs/t5-repair/record.rst``), at 12 threads, from 00:09 to 00:52 UTC on
2026-12-23, then ``signoff run signoff/moonrise_me_tiebreak.toml -D run=final
-j 6 --out build/signoff/t5-tiebreak`` (00:55 to 01:23). The first start of
this step, with commit 020473e's stage, crashed OpenROAD in the estimate of
the edited nets (``est::EstimateParasitics::computeAverageCutResistance``,
signal 11, 23:45); commit acda3f8 estimates every net once first.

The stage's own lines::

   Repair: before slow setup 34.7 ps, hold 16.0 ps
   Repair: before fast setup 278.0 ps, hold 8.1 ps
   ECO: 258 cells added, 56 of them flops
   ECO: 56 new flops on 15 scan enable nets
   Repair: the edit changes 393 nets, estimated from placement
   Repair: edited slow setup 34.7 ps, hold 16.0 ps
   Repair: edited fast setup 278.2 ps, hold 6.0 ps
   Repair: setup floor 34.7 ps at SS, 1 endpoints below it before hold repair
   Repair: hold repaired fast setup 278.2 ps, hold 6.0 ps
   Repair: 258 cells added, 0 resized, 0 moved, 0 removed
   Repair: 393 nets with changed pins
   Repair: 393 nets with changed pins routed, 32462 other nets routed again
   eco_build: simulation check, 14353 registers, 0 differ, 0 absent

The edit needed no hold buffer (hold +6.0 ps at FF against the step's 5 ps
margin). The route from the guides converged in seven passes (19,681, 1,921,
999, 29, 2, 2, 0 violations) in 31.0 minutes at a peak of 30.2 GB.

Sign-off: every check passed but ``record``::

   PASS  goals        9 of 9 items passed
   FAIL  record       16 of 17 items passed
        fail setup_slack_ns: 0.034038, recorded as 0.004531 (within 0.02)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 (rel-tiebreak)
     - t5-tiebreak
   * - setup at SS, func
     - +4.5 ps
     - +34.0 ps, u_cfg/set_qp_base[5] to u_rate/admitted[16]
   * - hold at SS / FF
     - +16.1 / +5.6 ps
     - +15.5 / +5.5 ps
   * - clock slew at TT
     - (not in the record)
     - 57.8 ps
   * - port registers' skew (``port_skew_ns``)
     - (not in the record)
     - 46.6 ps
   * - cells added, resized, moved
     - 260, 0, 0
     - 258, 0, 0
   * - nets with changed pins (stage)
     - 395
     - 393
   * - ``nets_rerouted`` (sign-off's frozen check)
     - (not recorded)
     - 30,444
   * - router passes, minutes, peak
     - 5, 100 (run rel's machine), 29.3 GB
     - 7, 31.0, 30.2 GB

The stage's estimate before the route (setup +34.7 ps at SS, hold +6.0 ps at
FF) was 0.7 ps above and 0.5 ps above sign-off's figures. ``nets_rerouted``
is 77 times the nets with changed pins, against the bound of two that a route
keeping the untouched wires was meant to meet (pending, see the README).
