Run r2: first placement of the full design
==========================================

This was the first run of the real RTL through synthesis, floorplan, power
grid, placement and global route, with the macro band placed by
``flow/macros.tcl`` and no guide for the SAD columns. Setup was met at
placement without repair, and global route had no overflow.

The RTL was a working copy of the search core from before its first commit
(16c6374), so the figures of this run and of r3 are not those of the
committed RTL. Run ``base`` repeats the flow on the committed sources.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Global route
   * - WNS (ps)
     - +15.4
     - -14.2
   * - TNS (ps)
     - 0
     - -27.2
   * - Hold WNS (ps)
     - +0.1
     - -4.7
   * - Overflow
     -
     - 0 (16.1% of the tracks used)

Hold was repaired here at placement (264 buffers on the SRAM inputs), which
later runs leave to the clock tree stage.

The picture shows the cause of the lost margin. Global placement split every
SAD column across the band, half of it above and half below, and put columns
0 to 7 in the east half of the die and 8 to 15 in the west. Green is columns 0
to 7, yellow 8 to 15, cyan the reference reader, magenta the queue, the loader
and the register block, red the tracker, and dark green mode decision, rate
control and search control.

.. image:: units.png

A column near the core's edge then reached its broadcast registers and the
tracker over most of the die's height. In run r3 each column is kept in its own
half by a region during global placement.

.. image:: congestion.png

The congestion map (routing use averaged over 2 um tiles, red at 100%) has no
hot spot outside the macros, which count as full on M1 to M4.
