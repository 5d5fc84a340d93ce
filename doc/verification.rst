Verification
============

The block is verified at the ports against a bit-exact Python model. The model
(``model/moonrise_model.py``) computes every search directly from the frames,
not through the bank map, so it is independent of the RTL's structure.
``model/gen_cases.py`` writes the cases in ``tests/cases/``: the pixel, fetch
and bit-count streams, the register writes for each frame, and the expected
result beats and frame statistics. The testbench replays a case through the
four streams and the register port and compares every result beat and the
statistics registers.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it adds
   * - ``workload``
     - workload
     - Continuous traffic across MB rows and frames, prints ``mb_cycles``
   * - ``stalls``
     - stalls
     - Random gaps on every stream and two result stalls of 5,000 cycles, one
       in each result buffer entry
   * - ``core_reset``
     - reset_a, reset_b
     - Core reset alone in mid-traffic, the rest of the frame dropped, the
       settings reloaded without a new commit
   * - ``cfg_reset``
     - workload
     - Register reset alone in mid-traffic, defaults read back, results unchanged
   * - ``commit``
     - commit
     - The commit cases of design review R1
   * - ``widths``
     - widths
     - Frame widths 1 to 5, so (W + 3) mod 5 takes every value
   * - ``refresh``
     - refresh
     - A background-refresh frame between ordinary frames
   * - ``extremes``
     - extremes
     - Pixels 0 and 255, best vectors at the corners of both ranges, QP 0 and
       51, cost ties, skip at its threshold
   * - ``rate``
     - rate
     - Rate control with lags 2 and 15, shifts 0 and 31, counts above 2^24
   * - ``chain``
     - widths, refresh, extremes, rate
     - The four cases back to back under heavy stalls
   * - ``status``
     - 
     - STATUS read in the first cycle after a register reset while the core is
       in reset

Every run also checks the handshake rules at the ports, that no port accepts a
transfer in reset, and that ``cfg_ack`` never rises without a request. The
register-file model stops a run on a read and a write of one address in one
cycle (design review R6). The model's bank-map check writes every stripe of
every width from 1 to 256 MBs through the bank map and checks every read
(design review R5).

Results
-------

Figures from ``signoff run signoff/moonrise_me.toml --only
lock,design,bench,coverage,mutants`` at commit 49dda05:

* bench: 11 runs, BENCH PASS each, about 7 s of simulation in all,
  ``bench_mb_cycles`` 1,683 (limit 1,920),
* coverage: 100% of lines and 100% of branches (90% required),
* mutants: 28 of 30 caught over all modules and 19 of 20 in control logic
  (26 and 14 required).

Three mutants of the default draw survive. Each was read against the RTL, and
none can change a port in functional operation:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it changes no port
   * - ``window_loader.sv`` line 196, bit 3 of the P limit stuck at 0 in
       ``stripe >= limit``
     - All 1,024 pairs of 5-bit stripe and limit values give the same free
       decision, because where the mutated compare differs both branches give
       distances beyond the slot rule's 4.
   * - ``mb_queue.sv`` line 169, a read stage bit inverted in the queue's
       clock-gate enable
     - It changes the gate's enable only after a one-cycle read burst, which
       cannot occur because reads come in passes of 16 cycles or more. The
       extra enabled cycles reload registers with the values they hold.
   * - ``mb_queue.sv`` line 201, reset of the read stage register lost
     - The read request has its own reset and clears on the first reset edge,
       so the read stage can at most hold the clock gate open for two more
       cycles, which reloads the same values.

With ``--seed 2`` the draw leaves two survivors, 1 and 27. Mutant 27 needs a
frame wider than 128 MBs, which is too long for a bench run. Mutant 1, in the
B window's look-ahead in ``window_loader``, has not been analysed yet.

Own checks
----------

``tests/xcheck/run.sh`` is a four-state simulation in Icarus of the
elaborated RTL. It fails when any control output is unknown after power-up, a
core reset alone or a register reset alone. Icarus cannot read some of the
RTL's SystemVerilog, so Yosys elaborates it first. It was seen to fail on
copies with a reset removed from a gated register and from the clock gate
itself. It does not catch a missing reset on an ungated register whose output
stays known while the streams are idle.

``tests/scan/run.py`` (``make scan-check``) writes the netlist of a stitched
database, traces every chain from its ``scan_in`` port, and simulates a shift
of a pseudo-random stream through each chain in Verilator, with cell models
made from the kit's Liberty at run time. It checks each chain's length and
inversion, that all eight chains exist, that every scan flop is on exactly one
chain of its own clock, and that no flop is left without scan. Only the logic
that can reach the scan outputs is simulated, because with ``scan_en`` high a
flop ignores its data input. On run r4's global-route database it passes:
chain 0 has 403 flops, chains 1 to 7 have 1,979 or 1,980, and all 14,262
scan flops are on the chains. It was seen to fail on a netlist with one scan
input tied low and on one with two chains swapped at their ports.

Not run yet: gate-level simulation and equivalence.
