Clock tree settings and the macro clock pins
============================================

These runs built the clock tree on detailed placements of the 32-entry
netlist, each from one ``7_dpl.odb`` so that only the tree differed. The
tree stage takes about 30 s on four threads, and the repair after it about
three minutes. The figures for the tree come from the layout tool's own summary
(``CTS-0901`` and ``CTS-0928``) on placement estimates.

Tree cells and clusters
-----------------------

The first tree used small buffers and clusters of 24 registers within 40 um.
Larger buffers, clusters of 32 within 50 um and 150 um between buffers (B, F)
took about 80 ps off the latency at the tree stage, and F held the skew at
30 ps:

::

    A   Latency 437.2 - 471.3 ps, skew 34.1 ps, largest slew at a register 59.3 ps
    F   Latency 370.0 - 400.5 ps, skew 30.5 ps, largest slew at a register 53.6 ps
    F   By the timer the registers of clk lie 88.7 ps apart, over all ways and edges, derates included.

.. list-table::
   :header-rows: 1

   * - tree
     - cells, root
     - leaves
     - skew limit (ps)
     - latency of ``clk`` (ps)
     - spread with derates (ps)
   * - A0
     - BUFx4f to BUFx12f, BUFx16f
     - 24 in 40 um, 80 um apart
     - 25
     - 469 to 494
     - 97.5
   * - A
     - the same
     - the same
     - 40
     - 437 to 471
     - 105.3
   * - D
     - the same
     - 16 in 40 um
     - 40
     - 437 to 472
     - 102.2
   * - B
     - BUFx8 to BUFx16f, BUFx24
     - 32 in 50 um, 150 um apart
     - 40
     - 357 to 403
     - 102.7
   * - E
     - BUFx12f to BUFx24, BUFx24
     - 40 in 50 um, 200 um apart
     - 40
     - 326 to 383
     - 114.0
   * - F
     - as B
     - as B
     - 30
     - 370 to 400
     - 88.7

F was better at the tree but worse on global routes. On one placement of a
later netlist, with a skew limit of 30 ps and a slew aim of 60 ps in both, the
global route stage gave:

.. list-table::
   :header-rows: 1

   * - tree
     - setup WNS before repair (ps)
     - hold WNS before repair (ps)
     - after the stage's repair (ps)
   * - F
     - -254.4
     - -26.0
     - setup -257.0, hold -280.1
   * - A
     - -199.2
     - -19.0
     - setup -97.2, hold -0.4

Under F one clock trunk buffer took 91 ps on the global route behind a long
net that the tree had priced at a fraction of that, and scan paths between
its branches missed hold by up to 290 ps. The longer nets of F are routed
largely on M2 and M3 (in one run 51 mm of 196 mm of clock guides lay on M3),
where the estimate on M5 is furthest off. The flow keeps A with the limit of 30 ps.

Macro clock pins
----------------

OpenROAD's tree builder puts SRAMs on a tree of their own, clocked well ahead
of their registers. Three ways of taking the SRAM and sensor clock
pins off before the tree and joining them to it afterwards were tried, and
then the pins were left on:

.. list-table::
   :header-rows: 1

   * - macro clock pins
     - result
   * - hung on the leaf whose registers lie nearest
     - two SRAMs on one BUFx8 leaf, 63 to 70 fF, slew 124 to 147 ps at
       SS, and on global routes 482 clock pins over 60 ps and 128 ps of skew
   * - a BUFx8 each at the pin, fed from the net that feeds the nearest leaf
     - the SRAM clock 130 ps late (``clkbuf_macro_3`` 127.6 ps), hold
       -40.5 ps at an SRAM input, setup -230.7 ps on global routes
   * - a leaf each, its buffer made BUFx16f
     - on the west banks the nearest free leaf lay up to 60 um from the pin,
       slew up to 128 ps, 39 clock pins over 60 ps, skew 156 ps
   * - left on their nets
     - the tree builder gives each macro a BUFx8 within 2 um of the
       pin, arrival 385 to 398 ps against 356 to 384 ps at the registers,
       slew 35.7 to 37.5 ps

The last gives what taking the pins off is meant to give, so the flow leaves
them connected. ``reports/clock_tree.rpt`` lists each macro clock pin's arrival
and slew.

Scan paths and hold
-------------------

After the tree, about 8,800 SI pins were below the hold margin of 15 ps at
FF, and hold repair added 10,700 to 12,300 buffers (1.3 to 1.6% of area)
with either tree. The chains are stitched by location before the tree, so
consecutive flops often sit behind different clock gates:

::

    u_tracker.g_entry[25].ptr_q[19]$_DFF_P_/CLK   241.9   (behind g_entry[25].u_result_gate)
    u_tracker.g_entry[6].ptr_q[19]$_DFF_P_/CLK    276.8   (behind g_entry[6].u_result_gate)
    clock reconvergence pessimism                 -17.6

An earlier netlist needed 356 hold buffers in the same stage, and tree A on
the later netlist needed 11,435, so the count follows the netlist and not the
tree. Chains ordered by clock gate may need far fewer, which is not tried.

Not checked here: extracted timing and the tree's skew after routing.
