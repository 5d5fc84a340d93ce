Moonrise-ME integration notes
=============================

Moonrise-ME is delivered as one flat hard block, ``moonrise_me``, in ASAP7.
The die is 142.992 x 212.220 um and holds about 68,000 placed cells and 19
SRAM macros of the kit: 18 ``fakeregfile_64x64`` and one ``fakeram7_256x32``.
The core runs on ``core_clk`` at 1.0 GHz and the register port on ``cfg_clk``
at 100 MHz. This note gives what the chip team needs to place, connect, time
and power the block. The function and the ports are in the specification and
the interface document. Release 1.1 (commit 272774d) ships the databases of
run rel11, and every figure here comes from its signed-off base or from the
views read back from it, unless another run is named. The base's floorplan,
pins, clock tree and route are those of release 1.0 and of run c2: the same
router passes and clock arrivals, and the pin positions of the table below
(``scripts/report_pins.tcl`` gives the same table on rel11's base and ECO
revision). Release 1.1 changed only the repair on the routed database, which
leaves more setup slack.

Pins
----

Signal pins sit on the die edge, M4 on the west and east edges and M5 on the
north and south edges. The streams come in from the west, results and bit
counts go out east, the register port is on the north edge above the register
block, and clocks, resets and scan are on the south edge, except ``cfg_clk``
and ``cfg_rst_n``, which are on the north edge beside the register port. The
table was read from rel11's routed database by ``scripts/report_pins.tcl``. A span
is the first and last pin centre along the edge, in um from the die's
south-west corner (y on the west and east edges, x on the north and south
edges).

.. list-table:: Pins of run rel11
   :header-rows: 1

   * - Port group
     - Dir
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - ``pix_valid``, ``pix_first``, ``pix_data``
     - in
     - west
     - M4
     - 130
     - 50.316 to 165.612
   * - ``pix_ready``
     - out
     - west
     - M4
     - 1
     - 131.052
   * - ``fetch_valid``, ``fetch_first``, ``fetch_frame``, ``fetch_data``
     - in
     - west
     - M4
     - 134
     - 76.524 to 128.172
   * - ``fetch_ready``
     - out
     - west
     - M4
     - 1
     - 125.388
   * - ``res_valid``, ``res_last``, ``res_data``
     - out
     - east
     - M4
     - 66
     - 134.604 to 146.028
   * - ``res_ready``
     - in
     - east
     - M4
     - 1
     - 85.356
   * - ``bits_valid``, ``bits_first``, ``bits_count``
     - in
     - east
     - M4
     - 34
     - 66.156 to 69.420
   * - ``bits_ready``
     - out
     - east
     - M4
     - 1
     - 68.748
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - north
     - M5
     - 42
     - 123.276 to 137.484
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - north
     - M5
     - 33
     - 126.060 to 137.100
   * - ``cfg_clk``, ``cfg_rst_n``
     - in
     - north
     - M5
     - 2
     - 111.996, 114.012
   * - ``core_clk``, ``core_rst_n``
     - in
     - south
     - M5
     - 2
     - 70.476, 72.492
   * - ``scan_en``, ``scan_in``
     - in
     - south
     - M5
     - 9
     - 42.348 to 43.116
   * - ``scan_out``
     - out
     - south
     - M5
     - 8
     - 41.580 to 42.252
   * - ``test_mode``
     - in
     - south
     - M5
     - 1
     - 101.484
   * - ``VDD``
     - supply
     - over the core
     - M9
     - 13 straps
     - 6.160 to 135.760
   * - ``VSS``
     - supply
     - over the core
     - M9
     - 13 straps
     - 4.160 to 133.760

That is 465 signal pins. The supply straps are 1.6 um wide on a 10.8 um pitch,
VDD and VSS alternating, and run north to south from y = 2.151 to 210.069 um.
The block uses M1 to M7 for signals and M8 and M9 for its grid. Its abstract
blocks M1 to M9 over the whole outline, so the chip routes around the block and
connects its grid to the M9 straps from above.

Clocks and resets
-----------------

``core_clk`` and ``cfg_clk`` are asynchronous to each other. Every crossing
between them is a handshake through two-flop synchronizers inside the block,
so the chip needs no relation between the clocks. Each clock has its own tree
inside the block. On rel11 the mean arrival at the registers is 354.8 ps for
``core_clk`` and 150.1 ps for ``cfg_clk`` at SS (212.6 and 87.9 ps at FF), and
the registers next to the ports are clocked within 14.0 ps of the mean at SS
and 18.7 ps at FF.
The clock pins were timed with a BUFx4 driver, the other inputs with a BUFx2,
and every output with a 4 fF load.

Both resets are active low and asynchronous, and each is synchronized in its
own domain, so its clock must run during the reset. A domain enters reset
within three cycles of its input falling and leaves it four cycles after the
input rises. The two resets can be used alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Lost
     - Kept
   * - ``core_rst_n`` alone
     - MBs in flight, queued beats and counts, unsent results, and the figures
       of a frame that the register side has not yet copied, so the statistics
       registers can keep an older frame's figures until a frame completes
       after the reset. The streams resynchronize on the next frame start of
       both the pixel and fetch streams.
     - Register values and the last committed settings, which the core asks
       for again after the release
   * - ``cfg_rst_n`` alone
     - Live registers (back to their defaults), statistics registers (read 0
       until the core's next figures arrive), the acknowledge of a commit in
       progress
     - The core's staged settings and its traffic

``core_rst_n`` must stay low for at least two ``core_clk`` cycles, so that its
synchronizer samples it low. Both resets together act
as power-up. In test mode (``test_mode`` high) both resets act on the
registers directly, without their synchronizers. The interface document gives
the full behaviour at the ports.

Constraints
-----------

The block is signed off in two modes, each with its own SDC. Time is in ps, the
unit of the kit's Liberty.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
     - Port budgets (max, min)
   * - ``func``
     - ``core_clk`` 1000 ps, ``cfg_clk`` 10,000 ps
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``pix_*`` and ``bits_*`` 550, 0. ``fetch_*`` and ``res_*`` 400, 0.
       ``cfg_*`` 4,500, 0
   * - ``shift``
     - both 10,000 ps
     - ``scan_en`` = 1, ``test_mode`` = 1
     - every port but the resets 2,000, 0

Both modes add 30 ps of setup and 8 ps of hold uncertainty, derate every cell
and net by 5% early and late, and the SRAM cells by 10%, because the SRAMs have
a typical view only. The reset inputs get a maximum delay of one core period
with no hold check, and so do the data paths of the three clock crossings. In
``func`` the scan ports get the same one-period bound, because the chains are
idle in operation.

A port budget is the time that the chip's side of the interface may take. An
input delay of 550 ps means that the data arrives at the pin 550 ps after the
clock edge, as that edge is seen at the block's registers. The budgets are
therefore set against a reference register near the mean clock arrival
(``set_input_delay -reference_pin``), not against the clock pin, so that the
block's own insertion delay is not counted against the chip. The stream inputs
are registered next to their pins and every ready output comes straight from a
register, so the block spends little of each budget. The exception is
``res_ready``, which drives the load enable of the result output register
directly. The SDC views hold the reference registers resolved at SS:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk`` reference
     - ``cfg_clk`` reference
   * - ``func``
     - ``u_sad/g_column[14].u_column/ref_q[0]$_DFF_P_/CLK``
     - ``u_cfg/zsad_b[0]$_SDFF_PP0_/CLK``
   * - ``shift``
     - ``u_rate/count_clamped[16]$_SDFF_PP1_/CLK``
     - ``u_cfg/cfg_rdata[1]$_SDFFE_PP0P_/CLK``

Sign-off picks the reference again at each corner, and its FF reference is
not the one of the SDC view, so the input path from ``bits_count[18]`` reads
+277.3 ps of setup at FF with the SDC view and +278.0 ps in sign-off (rel11).

Sign-off of rel11's base, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - +34.7
     - +16.0
   * - ``func``
     - TT
     - +224.7
     - +14.1
   * - ``func``
     - FF
     - +278.0
     - +8.1
   * - ``shift``
     - SS
     - +416.8
     - +16.0

Power
-----

The block has one supply pair, VDD and VSS, with no switched or retained
domain. Sign-off of rel11 estimated 190.6 mW at TT on the workload run in
``func`` (about 272 mA at 0.70 V, 6.3 W/mm2 over the die). The SRAMs take
140.1 mW of it (2 mW a macro of that from the sign-off configuration), the
registers 22.0 mW, and the clock tree and the logic about 14 mW each. The activity comes from a simulation without cell delays, so glitch
power is left out.

Sign-off's static IR drop of rel11 inside the block:

.. list-table::
   :header-rows: 1

   * - Net
     - Drop
     - Worst at
   * - VDD
     - 1.78% (12.5 mV)
     - ``sram_clock_buffer_15`` at (68.688, 136.89) um
   * - VSS
     - 1.46% (10.2 mV)
     - ``sram_clock_buffer_11`` at (19.872, 137.16) um

The analysis took each net's 13 M9 straps as ideal sources. The sign-off
configuration names no other source points, and its power section only gives
each active SRAM 2 mW. The drop of the chip's grid down to the M9 straps adds
to these figures, so the chip must budget its own share against its total. For
example, a chip that allows 5% from its bumps to the cells can give its own
grid 3.2% on VDD down to the straps. Both worst points are SRAM clock buffers
in the window band.

SRAM views
----------

The kit gives both SRAM macros a typical Liberty view only, which the flow and
sign-off read at every corner, and empty GDS cells. The following are therefore
estimates:

* The SRAMs' own delays, setup and hold at SS and FF. The SDC derates the SRAM
  cells by 10% instead of 5% to cover part of this.
* The power estimate, whose SRAM share (140.1 mW of 190.6 mW on rel11) comes from
  the typical view, and the IR drop that follows from it.
* The Liberty models of the block at SS and FF, where a path runs through an
  SRAM.

The GDS carries no SRAM layout. A chip that uses real memories must merge them,
and check the timing and power figures again with their views.

Revisions
---------

The block has a base revision and an ECO revision. Both were signed off in
release 1.0. In release 1.1 the base is signed off, and the ECO revision
passes every sign-off check but one item of the ``rtl`` check, which we take
as a fault of the check (see the README). The ECO revision was made on the base's routed design in two
steps and has the same ports. Its layout is an edit of the base's routed
database that keeps the outline, the macros and the power grid.

.. list-table::
   :header-rows: 1

   * - 
     - Base
     - ECO
   * - Equal-cost tie-break
     - no: the first candidate of equal cost wins
     - yes: of equal cost, the candidate nearest the predictor wins
   * - Background skip
     - no
     - yes, when the background zero-vector SAD is below
       ``bg_skip_threshold``
   * - ``SKIP_MULT`` bits 31:16
     - reserved, read 0
     - ``bg_skip_threshold``, reset value 0 (off)
   * - Result beat 0, bit 52
     - reserved, 0
     - ``bg_skip``

At a threshold of 0 the ECO revision gives the results of the tie-break step
alone. The tie-break never changes a best cost, so an MB keeps its mode and
costs, while its vectors and SAD can change. The specification (Revisions)
defines both changes. No other figure in this note applies to the ECO
revision. Its layout in release 1.1 is run rel11-eco, whose record
(``runs/rel11/record.rst``) gives its sign-off figures (setup +24.7 ps at SS,
hold +5.9 ps at FF, 284 cells added to the tie-break step) and the read-back
of its views, made as for the base with ``RUN=final-eco
VIEWS=build/views/eco``.

Hand-off views
--------------

``make views RUN=<run> VIEWS=<folder>`` writes the views of a routed database,
and ``make views-check`` with the same variables and ``SIGNOFF_REPORT`` reads
them back. For the base::

   make views RUN=final-repair VIEWS=build/views/base
   make views-check RUN=final-repair VIEWS=build/views/base \
       SIGNOFF_REPORT=build/signoff/moonrise_me/report.json

.. list-table:: Views of rel11's base, read back
   :header-rows: 1

   * - View
     - Read back with
     - Result
   * - ``moonrise_me.gds``
     - KLayout
     - the GDS that sign-off checked, one top cell of the die's size, 19 SRAM
       instances
   * - ``moonrise_me.lef``
     - OpenROAD, with the tech LEF
     - class BLOCK, the die's size, 465 signal pins and VDD, VSS, as in the
       models and the netlist
   * - ``moonrise_me_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - OpenROAD, one corner a session, linked under a top netlist
     - 812 arcs at each corner, the same at all three, a launch and a capture
       path per clock
   * - ``moonrise_me.v`` and ``moonrise_me.spef``
     - OpenSTA with the kit's Liberty
     - every loaded net annotated
   * - ``moonrise_me_func.sdc``
     - OpenSTA
     - setup +34.7 ps at SS, hold +16.0 ps at SS and +8.1 ps at FF, equal to
       sign-off within 0.5 ps
   * - ``moonrise_me_shift.sdc``
     - OpenSTA
     - setup +416.8 ps at SS, equal to sign-off

The Liberty models cover ``func`` only. They hold ``scan_en`` and
``test_mode`` at 0, so those two pins have no arcs, and their supplies are
``pg_pin`` groups. The netlist has no supply ports and no filler, tap or decap
cells. Two figures of the views differ from sign-off's for known reasons and
are not compared: setup at FF (the reference register above) and hold in
shift, where sign-off also counts the scan flops' D pins. The record of run
views-base gives the details and what was not checked, and that of run rel11
the read-back of release 1.1's views.

Sign-off judges the block alone, with the input slews and clock arrivals of
its SDC. A flat analysis of the chip, with the block's SPEF read for its
instance, gives the block's paths the chip's slews and clock tree, and hold
inside the block can then read a few picoseconds worse than in the block's
own sign-off. The margins left are small: hold at FF is +8.1 ps in the base
and +5.9 ps in the ECO revision (rel11). The chip's
flat hold analysis
should therefore take in the block's internal paths, not only its ports; no
such analysis has been run here.
