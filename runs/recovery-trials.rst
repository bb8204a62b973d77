Recovery trials
===============

These runs looked for the area, cell count and power that release 1.0 spent
in closure (``runs/area-power-baseline.rst``), judged at placement and at the
clock tree stage before anything was routed. Each row comes from the stage's
own log or database. Latency is the tree stage's own figure for ``clk``
(earliest and latest register, placement estimate). Sign-off measured
378.7 ps on release 1.0's routed layout where that stage had given 386.3 ps,
and the own check ``clock_tree`` holds the latest register to 400 ps and the
skew to 50 ps.

Global placement without its repair passes
------------------------------------------

Timing-driven global placement buffers and sizes twice while it spreads the
cells, on estimates of a placement that is still moving, and every buffer
stays. In release 1.0 these passes added 1,261 um2 (``GPL-0107``) and 19,070
cells, of which 13,583 were still in the final netlist. With the passes off,
the repair after placement buffered what the final placement needs. On the
netlist with synthesis clock gates (next section), at detailed placement:

.. list-table::
   :header-rows: 1

   * - placement
     - cells
     - area (um2)
     - setup at placement (ps)
   * - with the passes
     - 93,777
     - 15,499
     - +39.1
   * - without
     - 90,441
     - 15,347
     - +53.6

The four trees built on those placements came out 30 to 70 ps later than
release 1.0's, the small trees as well (``sns_clk`` with its 39 registers at
187 to 241 ps against 133 ps), but those trials carried the clock gates from
synthesis and other changes. With the SRAM gates at their pins and the SLVT
tree of the last section, on the netlist without synthesis gates, the passes
off gave fewer cells and an earlier tree, and the change was kept:

.. list-table::
   :header-rows: 1

   * - placement
     - cells at detailed placement
     - area (um2)
     - tree stage latency (ps)
     - skew (ps)
   * - with the passes
     - 108,400
     - 16,829.8
     - 317.3 to 349.6
     - 32.3
   * - without
     - 105,449
     - 16,703.8
     - 300.4 to 337.0
     - 36.7

A planned tree for ``scan_en`` (buffers by place, 48 pins within 60 um at the
leaves, 667 buffers in four levels, the net kept from the placer's repair)
saved 311 cells and 66 um2 at detailed placement, and the tree stage then gave
340.5 to 389.2 ps with 48.7 ps of skew. It was not kept.

Clock gates from synthesis
--------------------------

Synthesis mapped 9,251 of the ungated registers as flops with an enable
multiplexer, and their select nets fan out to up to 496 pins. Asked to turn
those enables into clock gates, synthesis built 1,049 to 1,705 gates for 6,782
to 9,356 bits, and the synthesized netlist fell from 88,150 to 78,439 to
80,267 cells. The layout then joined the gates of one enable and copied them
by place as it copies the RTL's gates.

At placement the netlist was 14,000 cells and 1,200 um2 smaller, and the
routed layout of one trial (minimum set of eight bits, gate copies of up to
32 registers within 50 um) had 104,326 cells and 16,853 um2. The tree did not
hold its bounds in any of the trials:

.. list-table::
   :header-rows: 1

   * - trial
     - gate copies
     - latency (ps)
     - skew (ps)
   * - release 1.0
     - 2,445
     - 355.9 to 386.3
     - 30.5
   * - gates from synthesis, copies as in 1.0
     - 2,221
     - 384.8 to 456.0
     - 71.3
   * - copies of 32 registers within 50 um, small copies over 100 um, gates sized by load
     - 1,358
     - 442.9 to 502.9
     - 60.0
   * - copies of 16 registers within 30 um, gates sized
     - 2,509
     - 364.7 to 422.8
     - 58.0
   * - copies of 16 within 30 um
     - 2,722
     - 487.9 to 548.1
     - 60.2
   * - copies of 12 within 25 um
     - 3,332
     - 436.4 to 480.5
     - 44.0
   * - with the SRAM gates, each at its macro's pin
     - 2,144
     - 384.6 to 421.2
     - 36.6
   * - the same with SLVT tree buffers
     - 2,144
     - 422.0 to 456.8
     - 34.8
   * - the same, port units left without synthesis gates
     - 2,990
     - 408.2 to 442.1
     - 33.9

The tree builder reached the gates 95 to 175 ps before their last register.
After the tree, setup repair met the gates' enables at -210 ps
(``clockgate$_600/ENA``), and hold repair added 5,544 buffers where release
1.0 had needed 2,688. The routed trial reached 540 ps at its latest register.

The clock path of the latest registers showed the cause. The tree builder
built a tree of its own on the output of every gate copy, with a root buffer
(``BUFx16f``) between the gate and its registers, so a gated register sat
three cells below the last shared buffer (leaf buffer, gate, root buffer) and
a free register one. The builder then delayed the free registers by about two
cells to match. Marked as leaves of the tree, the gates drive their
registers themselves. Their drive then has to suit their load: an ICGx1 gave
95 ps of slew to four registers 40 um apart, against the kit's clock slew
limit of 60 ps at TT. On the placement of the synthesis gates with the SRAM
gates at their pins and the SLVT tree:

.. list-table::
   :header-rows: 1

   * - trial
     - latency (ps)
     - skew (ps)
     - largest slew at a register (ps)
   * - gates sized ICGx1 to ICGx4 by eight registers
     - 361.7 to 407.5
     - 45.8
     - 69.0
   * - the same, gates as leaves
     - 327.5 to 368.1
     - 40.6
     - 121.9
   * - gates as leaves, ICGx1 to ICGx5 by five registers
     - 325.1 to 354.4
     - 29.2
     - 100.8
   * - gates as leaves, ICGx2 to ICGx5 by five registers
     - 339.6 to 374.9
     - 35.3
     - 62.8

The last row was kept. Built through on a placement without the placer's
repair passes, the layout came to:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - without synthesis gates
     - with synthesis gates
   * - cells synthesized
     - 87,623
     - 88,150
     - 79,064
   * - cells placed (taps, fill and decaps aside, spares in)
     - 117,113
     - 115,988
     - 99,377
   * - cell area (um2)
     - 18,418.6
     - 18,429.3
     - 16,603.7
   * - clock tree buffers
     - 2,397
     - 2,363
     - 578
   * - clock gates
     - 2,545
     - 2,624
     - 2,251
   * - hold cells
     - 3,714
     - 3,453
     - 2,702
   * - tree stage latency (ps)
     - 355.9 to 386.3
     - 300.4 to 337.0
     - 296.1 to 335.2
   * - setup and hold by the layout's extraction (ps)
     - +4.0, +7.4
     - +8.5, +14.0
     - +46.5, +12.8

The release 1.0 column counts its final netlist. Sign-off's figures for the
kept layout are in ``runs/release-1.1.rst``.

SRAM gates and the tree
-----------------------

The RTL gates each SRAM's clock (design review R19). With the gates placed
where the placer put them, among their enable logic, the tree stage gave:

.. list-table::
   :header-rows: 1

   * - trial
     - latency (ps)
     - skew (ps)
     - SRAM clock pins (ps)
   * - gates where placed, LVT tree
     - 449.6 to 479.7
     - 30.1
     - 479.6 to 494.6
   * - gates at the pins (ICGx5), LVT tree
     - 404.6 to 439.6
     - 34.9
     -
   * - gates at the pins, SLVT tree
     - 320.5 to 347.2
     - 26.8
     -

An ICGx1 drove the macro's 25 fF clock pin through a long wire, and the tree
balanced every register to the late SRAM pins. The layout now moves each
SRAM's gate to its macro's clock pin at the largest drive, and the tree takes
SLVT buffers (``flow/clock_tree.tcl``). Copies of up to 32 registers within
50 um on that tree gave 2,023 copies instead of 2,303 at 312.8 to 349.4 ps,
but 36.5 ps of skew against 32.3, so the copies stay as in release 1.0.

What was not tried
------------------

Power recovery by resizing (``-recover_power``) was not run. The gate copies
keep the grouping of release 1.0, at most 24 registers within 40 um.
