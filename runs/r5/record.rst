Run r5: the review fixes, chains by leaf
========================================

Run r5 took the RTL of commit c3bcb7a (frame numbers on both streams,
``bits_first``, neighbour blocks by partition, a reset-free settings snapshot)
from synthesis to global route with ``make -C flow all RUN=r5 NUM_CORES=8``. It
was the first full run with the scan chains stitched leaf by leaf after the
tree and the HB delay cells free for hold repair. Detailed routing was stopped
in its first pass, because the bench had meanwhile found a fault in the
settings crossing (a commit written during a core reset lost to the core's
request for the old snapshot). The fixed RTL went into run r6, and two
routers of this size do not fit the machine's memory together.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the tree
     - Global route
   * - Cells (no taps)
     - 64,199
     -
     - 69,723
   * - Cell area (um2)
     - 10,593
     -
     - 11,357
   * - Setup WNS (ps)
     - met, no repair needed
     -
     - +6.0, TNS 0
   * - Hold WNS (ps)
     - -20.5 (ideal clocks)
     - +10.0
     - +10.0
   * - Hold buffers
     -
     - 2,482
     - 2,741
   * - Overflow
     -
     -
     - 0 (18.6% of tracks used)

The outline came from the synthesized area as before, core 139.536 x
209.520 um at 48.1%. The clock tree's mean arrival was 390.7 ps slow and
232.5 ps fast, with the registers between 337.1 and 493.5 ps at the slow
corner. No hold buffer stands in front of an SRAM input after the tree, and
the 259 added at global route include some on SRAM write data.

Sign-off's early run on the global-route database first failed constrained,
because the scan ports had lost their func-mode delays (the previous fix of
the sdc failure):

::

   FAIL  constrained  17 of 19 items passed, 145 s
           fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 3 more

With the stitched scan ports bounded in the func SDC by a one-period maximum
delay and no hold check, as for an asynchronous port, it passed:

::

   PASS  placement    2 of 2 items passed, 19 s
   PASS  exceptions   3 of 3 items passed, 170 s
   PASS  constrained  19 of 19 items passed, 170 s
   PASS  sdc          23 of 23 items passed, 171 s

Not run: detailed routing (stopped at 20% of its first pass, 17 GB), GDS,
sign-off beyond the early run.
