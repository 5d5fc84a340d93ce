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
     - commit, cfg_race
     - The commit cases of design review R1, then register resets 0 to 7
       ``cfg_clk`` cycles into a commit, each ending with one whole set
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
   * - ``restart``
     - restart, statcopy
     - Core resets with the pixel stream a frame ahead (``pixel_ahead``), the
       fetch stream a frame ahead (``fetch_ahead``) and eight frames ahead
       (``eight_apart``), old bit counts arriving after a reset and an
       all-skip frame (``count_restart``), 16 resets across the statistics
       copy (``stats_copy``), a refresh frame offered from inside a core reset
       with a commit written during it (``refresh_restart``), and a refresh
       frame longer than the queue before the streams are matched
       (``queue_fill``). Each step also runs alone with ``+part=NAME``.

Every run also checks the handshake rules at the ports, that no port accepts a
transfer in reset, and that ``cfg_ack`` never rises without a request. After
every core reset, power-up included, it checks that no beat beyond a waiting
frame start is accepted unless that stream is the older one, and that
``pix_ready`` and ``fetch_ready`` are high at most every other cycle until the
streams are matched. Every MB's predicted vector is compared with the model,
and the case generator asserts that its cases hold MBs whose prediction
differs between the partition rule and the former MB-vector rule (11 in all). The
register-file model stops a run on a read and a write of one address in one
cycle (design review R6). The model's bank-map check writes every stripe of
every width from 1 to 256 MBs through the bank map and checks every read
(design review R5).

Results
-------

Figures from ``signoff run signoff/moonrise_me.toml --only
lock,design,bench,coverage,mutants`` at commit fe72eeb (the register-file
model's change of ec367b6, which only affects the cycles before reset, was made
while it ran):

* bench: 12 runs, 16 items, BENCH PASS each, 7.7 to 9 s of simulation in
  all on a loaded machine (budget 12 s), ``bench_mb_cycles`` 1,683 (limit
  1,920),
* coverage: 100% of lines (1,139) and 100% of branches (515), against 90%,
* mutants: 28 of 30 caught over all modules and 19 of 20 in control logic
  (26 and 14 required). One more was set aside by the tool.

Three survivors of the default draw are the same as before the review fixes,
and each was read against the RTL. None can change a port in functional
operation:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it changes no port
   * - 5, ``window_loader.sv`` line 236, bit 3 of the P limit stuck at 0 in
       ``stripe >= limit``
     - All 1,024 pairs of 5-bit stripe and limit values give the same free
       decision, because where the mutated compare differs both branches give
       distances beyond the slot rule's 4.
   * - 10, ``mb_queue.sv`` line 225, a read stage bit inverted in the queue's
       clock-gate enable
     - It changes the gate's enable only after a one-cycle read burst, which
       cannot occur because reads come in passes of 16 cycles or more. The
       extra enabled cycles reload registers with the values they hold.
   * - 91, ``mb_queue.sv`` line 257, reset of the read stage register lost
     - The read request has its own reset and clears on the first reset edge,
       so the read stage can at most hold the clock gate open for two more
       cycles, which reloads the same values.

Control mutant 93 (``mb_queue.sv`` line 207, the free-slot term of
``pix_ready`` stuck at 1 before the streams are matched) survived the first
draw after the frame matching went in. It lets a refresh MB into a queue slot in
use when a refresh frame passes before the streams are matched and the queue
is full, which no run did. Step ``queue_fill`` of run ``restart`` does that and
now catches it: the bench stops with ``pix_ready`` high while six refresh MBs
wait and no slot is free, and without that check MB 6's header overwrites MB 2
and the results differ.

With ``--seed 2`` the earlier draw left two survivors, 1 and 27. Mutant 27
needs a frame wider than 128 MBs, which is too long for a bench run. Mutant 1,
in the B window's look-ahead in ``window_loader``, has not been analysed.

Bench steps that cannot show their fault
----------------------------------------

``stats_copy`` and the settings race in ``commit`` check the outcome of a reset
during a crossing, but a zero-delay simulation at the design's 10 to 1 clock
ratio cannot show a mixture, and both passed on the RTL before the fix too.
``make crossing-check`` (``tests/crossing/run.sh``) therefore runs
``cfg_regs`` alone with a 1.5 ns register clock, at which a register reset
lands between the request and the core's copy of the snapshot. It fails on
the ``cfg_regs`` from before the review fixes (commit 9d9bab1) and on a copy
whose snapshot is reloaded with the defaults under reset (``make
crossing-check-bad``), and passes on the current one. It does not cover the statistics direction.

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
