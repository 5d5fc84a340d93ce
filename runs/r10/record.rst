Run r10: a clock tree of their own for the port registers
==========================================================

Run r10 tried the port tree on r8's placed database, through the clock tree
only (``make -C flow cts RUN=r10 NUM_CORES=8``). Before the tree is built,
``flow/clock.tcl`` moves the clock pins of the 371 port registers onto a new
net, driven from the clock root by one BUFx12 at their centre, and the tree
builder then builds and balances that net's tree as it does a clock gate's.
The per-leaf buffers of r8 were left out.

With the flow's placement parasitics, measured after the SRAM buffers and the
hold repair::

   Clock: 371 port registers on a tree of their own
   Clock: core_clk registers at slow from 340.4 to 472.1 ps
   Clock: core_clk registers at fast from 201.4 to 275.7 ps
   Clock: port tree at slow, -15.1 to 23.0 ps from the mean, mean -4.1
   Clock: port tree at fast, -6.8 to 24.7 ps from the mean, mean 5.5
   Repair: 2157 hold buffers, 0 of them in front of SRAM inputs

.. list-table::
   :header-rows: 1

   * - Figure (flow, after the tree)
     - r8
     - r9
     - r10
   * - Port registers from the mean at slow (ps)
     - -37.1 to +40.2 as printed, before the SRAM buffers (+103 for ``fetch_ready`` measured after)
     - +1.1 to +89.0
     - -15.1 to +23.0
   * - Register arrivals at slow (ps)
     - 344.4 to 510.5
     - 344.4 to 543.0
     - 340.4 to 472.1
   * - Hold buffers after the tree
     - 2,839
     - 3,942
     - 2,157

One SRAM buffer (``u_queue/u_ram_right``) found the port tree's net as its
branch, four levels up. The port tree went into run r11.
