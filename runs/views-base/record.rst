Run views-base: hand-off views of the base, read back
=====================================================

Run views-base builds the hand-off views from the signed-off base database,
run c2's ``final-repair`` (commit 36830a0), and reads each of them back with
the tool that takes it. The working tree was commit 505704c with the changes to
``make views`` and the new check described here, not yet committed::

   make views RUN=final-repair VIEWS=build/views/base
   make views-check RUN=final-repair VIEWS=build/views/base \
       SIGNOFF_REPORT=build/signoff/c2/report.json
   make views-check-bad RUN=final-repair VIEWS=build/views/base

``make views`` took 7 minutes 44 seconds in six OpenROAD sessions at 4 threads,
the largest at 1.44 GB. ``make views-check`` took about 2.5 minutes: three
OpenROAD sessions for the LEF and the Liberty models (0.09 GB each), three
OpenSTA sessions for the netlist with its SPEF (0.94 GB at most) and one KLayout
session for the GDS (0.56 GB), one at a time.

Changes to the views
--------------------

Two faults of ``flow/views.tcl`` showed up on the way, and both are fixed in
this run's views:

* The FF session read two SIMPLE RVT libraries, the dated one that the flow
  uses and a later one, because the Liberty files were found by a glob on the
  corner. OpenSTA warned that the library already existed and kept both. The
  session now reads exactly the dated files of the platform's ``config.mk``
  (``flow/kit_liberty.tcl``), as the flow and sign-off do.
* ``write_timing_model`` gives VDD and VSS as plain input pins. They are now
  rewritten as ``pg_pin`` groups with a ``voltage_map`` at the corner's
  nominal voltage, so that the model agrees with the LEF's power and ground
  pins.

The views are the GDS, ``moonrise_me.lef``, ``moonrise_me.v``,
``moonrise_me.spef``, ``moonrise_me_func.sdc``, ``moonrise_me_shift.sdc`` and
``moonrise_me_SS.lib``, ``_TT.lib`` and ``_FF.lib`` in ``build/views/base``,
with ``database.sha256``, the hash of the database that they came from.

Read-back results
-----------------

The check first ties the views to sign-off's run: the database hash that
``make views`` recorded equals the hash of c2's ``6_final.odb`` in
``report.json`` (2efec4efd6e8...), and the GDS view equals the GDS that sign-off
checked (18d04191c305...).

LEF and Liberty, each corner in its own OpenROAD session with the tech LEF,
linked under ``tests/cases/views/top.v``::

   model SS: LEF BLOCK 142.992 x 212.22 um
   model SS: LEF and Liberty agree on 467 pins
   model SS: Liberty and linked instance agree on 465 pins
   model SS: LEF and top netlist agree on 465 pins
   model SS: 812 arcs, 110 Reg Clk to Q, 351 hold, 351 setup
   models: the same arcs at SS, TT and FF

The LEF size equals sign-off's die size. The 467 pins are the 465 signal pins
and VDD and VSS, with the same directions in the LEF and the models. Every
signal pin has an arc except ``scan_en`` and ``test_mode``, which the model
holds at 0. At every corner each clock captures at some model input and
launches from some model output, at both path delays, through the instance.

Netlist with its SPEF in OpenSTA, against sign-off's figures for c2 (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - views-base
     - c2 sign-off
     - Difference
     - Compared
   * - func setup, SS
     - +7.213
     - +7.213
     - 0.000
     - yes
   * - func hold, SS
     - +16.153
     - +16.153
     - 0.000
     - yes
   * - func hold, FF
     - +8.447
     - +8.447
     - 0.000
     - yes
   * - func setup, FF
     - +277.017
     - +278.174
     - -1.157
     - no
   * - shift setup, SS
     - +411.631
     - +411.631
     - 0.000
     - yes
   * - shift hold, SS
     - +17.305
     - +16.153
     - +1.152
     - no

The worst paths are sign-off's: ``u_queue/head_slot[0]`` to the MV predictor's
clock gate for setup at SS, ``u_loader/in_data[127]`` to
``u_loader/write_data_odd[63]`` for hold at SS, and ``u_cfg/set_width_m1[1]``
to ``u_ctrl/frame_width_m1[1]`` for hold at FF. Every driver of a loaded net is
annotated from the SPEF. 1,168 outputs drive no load (the clock tree's dummy
loads and unused SRAM read bits) and are counted apart.

The tolerance is 0.5 ps. The views hold the same netlist, the same extraction
and the same constraints as sign-off's reading of the database, so the figures
must agree to rounding, and 0.5 ps covers the digits that the SPEF and SDC
files print. The SPEF of the views was also compared by hand with sign-off's SS
SPEF of c2. Past the header they differ only in 2,764 net names, where the views
escape the slash of a flattened name (``clknet_leaf_27_u_sad\/g_column...``), so
the parasitics are the same values. Both derates of the constraints, 5% on
every cell and net and 10% on the SRAM cells, are in the SDC view.

Two figures differ, each for a known reason, and the check shows them without
comparing them:

* Setup at FF is set by an input port path, ``bits_count[18]`` to
  ``u_rate/in_count[18]``. The SDC view fixes each port budget's reference
  register where the mean clock arrival falls at SS
  (``u_sad/g_column[14].u_column/carry_q[12]`` for ``core_clk``), while
  sign-off picks it again at each corner
  (``u_sad/g_column[4].u_column/lower_q[0][15]`` at FF). At FF the two
  registers' clocks are 1.15 ps apart. With sign-off's FF reference put into
  the views' session by hand, the path reads +278.17 ps, as in sign-off.
* Hold in shift: sign-off's shift figure at SS is the func path into
  ``u_loader/write_data_odd[63]/D``. With ``scan_en`` at 1, OpenSTA on the views
  drops the hold checks on the scan flops' D pins by the kit Liberty's ``!SE``
  conditions (that endpoint is unconstrained there), and the next path,
  ``u_rate/in_first`` to ``u_rate/count_first``, gives +17.3 ps. The same
  path is second in sign-off's own list at 17.305 ps.

Sign-off reads the kit's SEQ Liberty with the ``when`` condition of the clock
gates' falling arc removed. The views' sessions read the kit's files as they
are, and no compared figure moved.

GDS in KLayout: one top cell, ``moonrise_me``, 142.992 x 212.220 um as the LEF,
with 18 ``fakeregfile_64x64`` and one ``fakeram7_256x32``. The kit's SRAM cells
hold no shapes, so the GDS carries no SRAM layout.

The check fails on a LEF with ``res_ready`` taken out (``make
views-check-bad``, exit status 1 as required)::

   FAIL model SS: LEF against Liberty, 1 only in the Liberty: res_ready
   FAIL model SS: Liberty against linked instance, 1 only in the Liberty: res_ready
   FAIL model SS: LEF against top netlist, 1 only in the top netlist: res_ready
   VIEWS CHECK FAIL (9 failed, 0 could not run)

With a missing views folder it stops with exit status 2, listing each missing
file.

What failed on the way
----------------------

* The first ``make views`` stopped with a Tcl error in the SDC session,
  because ``flow/views.tcl`` was changed while it ran. OpenROAD reads a script
  as it executes it. The views were built again from an empty folder.
* The first timing session crashed in OpenSTA: a path end was read after
  ``worst_slack`` had started a new search, which frees it. The script now reads
  each path end before the next search.
* The first full check failed on the setup figure at FF and, once shift was
  added, on the hold figure in shift, by 1.16 and 1.15 ps. Both causes are
  above. Those two figures are now shown and not compared. The tolerance was
  not changed.

What was not checked
--------------------

* The netlist's timing at TT, and shift at FF.
* The GDS beyond its top cell, size and SRAM instances. DRC and LVS are
  sign-off's, on the same GDS.
* How closely the Liberty models follow the netlist. The check reads their arcs
  and times paths through them, but compares no model delay with the netlist's.
* The ECO revision. Its views need its own routed database (``RUN=final-eco``),
  which does not exist yet.
