Floorplan of hie
================

``hie`` is one flat block of 369.576 x 311.04 um of core inside a die of
373.896 x 315.36 um. Nineteen SRAM macros stand in upright columns, the
thermal sensor sits at the centre of the bank array, and the standard cells
fill the strips, the channels between facing columns and the centre band.
``flow/floorplan.py`` places every macro, band, pin and region from the LEF
views, the synthesized netlist and ``flow/floorplan.toml``, and writes the Tcl
that the floorplan stage runs.

.. image:: layout.png
   :width: 480

Outline
-------

The outline was frozen with the RTL. It is the 52% outline of the synthesis
of the frozen RTL (commit 02e7b56, synthesized in the whole sign-off run on a
clean clone of cc895ef, ``runs/signoff-first.rst``), and ``floorplan.toml``
now gives that die, so that later netlists move the utilization and not the
outline.

The height is set by one column: a ``fakeram7_2048x39`` (20.33 x 166.6 um)
with its ``fakeram_256x128`` (16.72 x 84.0 um) directly above. Rows are
0.27 um high and M4 tracks 0.048 um apart, so macro edges and strip
boundaries go on multiples of 2.16 um, which keeps both in step. The pointer
macro's top is therefore followed by a gap of 1.88 um, and the column stack
is 252.48 um tall.

The frozen netlist has 13,480 um2 of standard cells by their LEF sizes, and
the macros and the sensor have 46,268 um2, so at 52% utilization the core
needs 114,950 um2. With strips of 23 um the core would be 298.48 um high and
about 385 um wide, a die of 1.28 times its height, over the limit of 1.25.
The derivation therefore aimed at 1.2 and grew the south and north strips
equally, to 30.24 and 28.32 um, and the centre band took the rest of the
width. A margin of 2.16 um around the core holds the pins. With the die
given, the generator takes the core as the die less the margin and shares
the height that the stack leaves between the strips in the same way.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 373.896 x 315.36 um (117,912 um2), width 1.186 times the height
   * - core
     - 369.576 x 311.04 um (114,953 um2), origin (2.16, 2.16)
   * - starting utilization
     - 51.98% (standard cells and macros of the frozen netlist)
   * - column stack
     - 166.6 + 1.88 + 84.0 = 252.48 um, from y = 32.4 to 284.88

Bands
-----

The bands run from west to east. Each bank is a column with its pins toward
one channel. The left column of a pair is mirrored (MY) so that the two
columns face each other across a channel of 14.04 um (14 um on the 0.054 um
site), which holds both banks' logic. Rows stay 1.08 um off every macro, so
the channel rows are 11.88 um wide and get a tap at each end. The back edges
of neighbouring pairs stand 0.072 um apart, the spacing that M4 needs beside
wide metal, because the macros' M1 to M4 obstructions reach their edges.

.. list-table::
   :header-rows: 1

   * - band
     - x (um)
     - width (um)
     - contents
   * - west strip
     - 2.16 to 20.196
     - 18.036
     - command and response ports, CRC
   * - west banks
     - 20.196 to 129.816
     - 109.62
     - banks 0 and 1, banks 2 and 3
   * - centre
     - 129.816 to 244.116
     - 114.3
     - pool column, key buffer, sensor, tracker, fields, AHB and CSR
   * - east banks
     - 244.116 to 353.736
     - 109.62
     - banks 4 and 5, banks 6 and 7
   * - east strip
     - 353.736 to 371.736
     - 18.0
     - probe, record, spill and fill ports

A bank band is two pairs of 20.33 + 14.04 + 20.33 um and the gap between them. The pool column backs
onto the west banks with its pins east (MY), and the key buffer
(``fakeram7_256x256``, 33.25 x 84 um) backs onto the east banks with its pins
west (R0), at the bottom of the centre band.

The generator finds each macro by its master and its instance path. A bank
macro's path carries its bank number (``bank\D*(\d+)``), the pool's carries
``pool``, and it stops unless it finds exactly nine of each SRAM pair, one key
buffer and one ``u_sensor``.

Sensor
------

The sensor (22 x 16 um, R0, pins west on M4, supply on M5) is centred on the
bank array, whose middle is (186.934, 158.64), the centre of the box around
the sixteen bank macros. Its origin is (175.932, 149.04), on the 2.16 um grid
that keeps its M4 pins on the M4 tracks, so that its centre lies 1.60 um
from the array's, against a limit of 25 um. A hard placement blockage covers the sensor and 4 um around it, and
the rows are cut at that box before taps are placed, so that no tap lands in
it. Routing blockages on M1 to M5 cover its body. On M4 the blockage starts
0.3 um in from the west edge, because the signal pins lie in that strip.

The registers of ``sensor_if`` on the sensor's signal pins stand in two boxes
just west of the keep-out, one along the ``trim`` pins and one along the
``code`` pins (see Regions), to meet the distance rule of
``doc/sensor.rst`` (Placement). A box is 4.32 um deep, ends at the keep-out's
west edge rounded down to the site grid, and reaches 1 um past the outer pins
of its bus, rounded out to whole rows. Its farthest corner then lies 13.1 um
(trim) and 17.0 um (code) from the farthest pin of its bus, measured as x plus
y. The generator stops if a corner of a box lies beyond the rule's reach
(``reach`` in ``flow/floorplan.toml``) from one of its pins, or if a box
overlaps a macro's halo, a placement blockage or another region. The two
boxes end at y 154.44 and begin at 154.71, on either side of the ``clk`` pin
(y 154.524).

Regions
-------

Every port unit and both through-bus stages are held to a box as an inclusive
region, so that each port's first or last register stays within the bound of
``port_registers`` (``doc/signoff.rst``). Only the registers are held; their
logic is placed freely.

.. list-table::
   :header-rows: 1

   * - region
     - registers
     - box (um)
     - found by
   * - commands
     - 689
     - 2.16 to 20.196, 145.53 to 251.64
     - path ``u_ingest.``, along the command pins, 10 um beyond them
   * - responses
     - 130
     - 2.16 to 20.196, 57.78 to 109.35
     - path ``u_response.``, along the response pins, 10 um beyond them
   * - fill
     - 263
     - 353.736 to 371.736, 29.43 to 93.69
     - path ``u_spill.u_fill_in.``, along the fill pins
   * - spill
     - 262
     - 353.736 to 371.736, 94.5 to 158.76
     - path ``u_spill.u_spill_out.``, along the spill pins
   * - records
     - 356
     - 353.736 to 371.736, 161.46 to 245.7
     - path ``u_record.``, along the record pins
   * - probes
     - 90
     - 353.736 to 371.736, 252.45 to 284.85
     - path ``u_probe.u_output.``, along the probe pins
   * - through-bus stage one
     - 265
     - 244.116 to 353.736, 2.16 to 32.4
     - D pin fed from ``tbus_in``
   * - through-bus stage two
     - 265
     - 244.116 to 353.736, 284.88 to 313.2
     - output reaching ``tbus_out``
   * - sensor trim
     - 6
     - 167.562 to 171.882, 148.77 to 154.44
     - output reaching a ``u_sensor`` ``trim`` pin
   * - sensor code
     - 12
     - 167.562 to 171.882, 154.71 to 164.43
     - D pin loaded by a ``u_sensor`` ``code`` pin

The east boxes stand 0.5 um beyond their pins, so that they do not overlap.
A box for the record unit that reached 110 um in from the east edge, toward
the key compare that the record head feeds, spread its registers over the
channels and the slivers beside the bucket macros, where their clock leaves
arrived up to 511 ps late; held to the strip, they sit within 101 um of their
pins and the tree reaches them on time (``runs/port-registers.rst``).
Regions over whole strips had lengthened the worst paths by 190 to 800 ps in
an early placement with scratch constraints (``runs/place-regions.rst``);
held along their own pins, with the clock tree of
``runs/clock-tree-closure.rst``, the units meet timing.

Both flops of each reset synchronizer (``u_core_reset``, ``u_ahb_reset``,
``u_sensor_reset``) stand in a box on the core edge beside their own reset
pin, 4.32 um deep and reaching 4 um past the pin on each side, so that the
pin's wire and the hop between the stages stay short
(``runs/reset-inputs.rst``).

Pins
----

Signal pins sit on the die edge, on M4 on the west and east edges and on M5
on the north and south edges. The through-bus uses M7 tracks between the M7
supply straps, every fourth track at 0.256 um, so that both ends of each bit
stand on one vertical line over the east banks.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer
     - pins
     - span (um)
   * - commands
     - west
     - M4
     - 180
     - y 155.7 to 241.6
   * - responses
     - west
     - M4
     - 66
     - y 68.0 to 99.2
   * - probes
     - east
     - M4
     - 66
     - y 253.0 to 284.2
   * - records
     - east
     - M4
     - 174
     - y 162.1 to 245.1
   * - spill
     - east
     - M4
     - 132
     - y 95.2 to 158.1
   * - fill
     - east
     - M4
     - 132
     - y 30.2 to 93.0
   * - AHB, ``hclk``, ``hresetn``
     - north
     - M5
     - 96
     - x 168.7 to 205.2
   * - ``tbus_out``
     - north
     - M7
     - 265
     - x 256.9 to 340.9
   * - ``tbus_in``
     - south
     - M7
     - 265
     - x 256.9 to 340.9
   * - ``clk``
     - south
     - M5
     - 1
     - x 186.924, the core's centre
   * - ``rst_n``
     - south
     - M5
     - 1
     - x 180.924
   * - ``sns_clk``, ``sns_rst_n``
     - south
     - M5
     - 2
     - x 192.5 to 193.3
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - 81
     - x 36.6 to 113.4

Clocks
------

``clk`` enters at the centre of the south edge, below the centre band that
holds most of its 20,270 registers. ``hclk`` enters on the north edge within
the AHB pins, next to the AHB slave and the CSR block, and ``sns_clk`` enters
on the south edge 6 um east of ``clk``, below the sensor. The RTL places 100
clock gates (``ICGx1``), whose test enable is ``scan_en``. Placement times the
clocks as ideal. The tree is built in the clock-tree stage, where the SRAM
clock pins hang on the register tree behind their own gates.

Power grid
----------

The grid is built in ``flow/pdn.tcl``. VDD and VSS alternate in every layer,
and the M9 straps are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - spacing (um)
     - pitch (um)
     - joins
   * - M1, M2
     - horizontal
     - 0.018
     -
     - every row
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - M2 rails, SRAM M4 stripes
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 10.8
     - M5, sensor M5 pins
   * - M7
     - vertical
     - 0.544
     - 0.32
     - 10.24
     - M6 and M8
   * - M8
     - horizontal
     - 1.6
     - 1.6
     - 20.48
     - M7 and M9
   * - M9
     - vertical
     - 1.6
     - 1.6
     - 20.48
     - block pins

M6 and M8 are both horizontal, so the M7 pairs are what joins them. The
V6 arrays use a cut pitch of 0.078 um and the V8 arrays 0.114 um, because the
default pitches break the kit's via spacing rules. M5 straps run over the
SRAMs, whose OBS stops at M4, and join their M4 supply stripes. Over the
sensor the M5 straps stop at its obstruction, and four vias from M6 land on
each of its VDD and VSS stripes. The M6 pitch is twice the M5 pitch, to leave
M6 tracks for the buses that cross the array. The placed grid has 36 M7
straps and 18 M9 straps on each net.

Taps stand at each end of every row piece and every 25 um within a row, with
alternate rows offset by half that, which keeps every cell within the kit's
30 um of a tap.

Scan
----

Scan flops replace the flip-flops after the power grid. The chains are
stitched twice: by place after the first global placement, and again by clock
leaf once the clock tree stands. The final netlist keeps the second order.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ports
     - flops each
   * - 38
     - ``clk``
     - ``scan_in[37:0]``, ``scan_out[37:0]``
     - 540 to 569
   * - 1
     - ``hclk``
     - ``scan_in[38]``, ``scan_out[38]``
     - 189
   * - 1
     - ``sns_clk``
     - ``scan_in[39]``, ``scan_out[39]``
     - 36

Each ``DFFHQNx1`` to ``x3`` becomes the ``SDFHx1`` to ``x3`` of its flavour.
The scan flops have QN only, so each stage inverts, and a chain's pattern
alternates its polarity from flop to flop. The two flops of each reset
synchronizer are recognized by the reset port that their D pins sample, stay
plain flops and are on no chain. Every other flip-flop is scanned, and the
swap stops on a flop that has no scan twin. Until the stitch, SI takes the D
net of its own flop.

Every chain runs on one clock and holds at most 600 flops. The first stage of
a clock-domain synchronizer (a flop whose D is driven by a flop of another
clock) is chained directly ahead of its second stage, so its output reaches
nothing else and no chain ends on it. The netlist has eight of them. All scan
flops capture on the rising edge, so no chain needs a lockup latch.
``scan_en`` drives the SE pins of the scan flops and the clock gates through
its own buffer tree from the port buffer.

After global placement (``flow/scan_stitch.tcl``) a domain's flops are sorted
by x and cut into as many strips of equal count as the domain has chains. A
chain climbs the west half of its strip and comes back down the east half, so
that both ends lie near the scan pins on the south edge. Neighbours in such a
chain often hang on different leaves of the clock tree, and the layout of
record holds 17,064 hold buffers on its shift paths (``runs/scan-order.rst``).

Between the tree and its repair (``flow/scan_order.tcl``, ``8_order.odb``)
the chains are stitched again. Flops are grouped by the clock net at their
CLK pin, which is a leaf of the tree. The leaves of a domain are sorted by the
x of their centres and cut into strips of about equal flop counts, one a
chain, so a chain's length varies by up to a leaf (24 flops). A chain climbs
through the west half of its strip's leaves by y and comes back down the east
half, and within a leaf the flops follow each other nearest first. In the
layout of ``runs/scan-order.rst``, 1,864 of the 21,218 shift paths join two
leaves, against 13,337 in the first order.

The second stitch keeps the buffers that the placement stages put behind
``scan_in`` and ahead of ``scan_out``, removes the repeaters that served the
first order, and writes ``scan_chains.txt`` again. It stops if a chain holds
more than 600 flops, if a scan flop is on no chain or on two, or if a chain
ends on a synchronizer's first stage. The first stitch stays, because the
floorplan check and the equivalence proof of the placed netlist read the
chains of the placement.

Placement
---------

The flow keeps a database after each stage, and each stage starts from the
one before it.

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - work
   * - floorplan
     - ``1_floorplan.odb``
     - outline, tracks, macros, keep-outs, pins, regions, taps
   * - power grid
     - ``2_pdn.odb``
     - straps and vias, whole-grid check
   * - scan swap
     - ``3_scan.odb``
     - scan flops in place of the flip-flops
   * - global placement
     - ``4_gpl.odb``
     - timing and routing driven, at a target density of 0.65
   * - stitch
     - ``5_stitch.odb``
     - the 40 chains by place, stitched again after the tree
   * - resize
     - ``6_resize.odb``
     - port buffers, slew and load repair, tie cells, setup repair
   * - detailed placement
     - ``7_dpl.odb``, ``hie_placed.def``, ``hie_placed.v``
     - legalization, setup repair on the legal placement, timing annealing,
       mirroring

The layout reads ``constraints/func.sdc`` and then ``flow/place.sdc``, which
gives ``scan_en`` a multicycle of 10 ``clk`` periods. The layout leaves
``scan_en`` free so that the shift paths get hold repair, but it changes only
between shift and capture, at the 100 MHz shift rate. Setup is timed at SS
and hold at FF, with 5% derates, 30 ps of setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - result of ``runs/place-legalized.rst``
     - value
   * - setup WNS, TNS at SS
     - +35.4 ps, 0
   * - hold WNS, TNS at FF
     - -6.8 ps, -10.1 ps
   * - standard cells
     - 102,976, with 18,303 taps besides, 9.1% SLVT
   * - trial global route
     - no edge over its real capacity

Global placement is not repeatable from run to run, and a second run of the
same inputs ended at +43.5 ps.

Spare cells
-----------

The stitch stage adds 1,000 spare cells for metal-only changes
(``flow/spares.tcl``), about 1% of the placed cells. They are added after the
chains are stitched, so the detailed placement of the later stages makes them
legal. The core is cut into tiles of 21.6 um, and each tile that holds logic
gets a share of the spares in proportion to its standard cells, with the
remainders given to the largest fractions. The kinds follow each other in an
even sequence, so every tile gets a mix. A tile's spares are placed around the
cell nearest the centroid of its logic that lies in no region, because the
legalizer keeps cells of no region out of the region boxes.

Every input of a spare gate is tied low to the tile's own ``TIELOx1`` cell
(161 tie cells on the layout below). The spare gates, the tie cells and the
tie nets are dont_touch, so repair neither sizes nor buffers them, and the tie
fanout repair leaves one tie a tile. The outputs are left unconnected. The
spare flops (``DFFHQNx1``) have D tied low and CLK on ``clk``, and carry no
dont_touch, because the tree builder must connect their clock pins
(ODB-0370). A tied clock pin would leave an unclocked register, which
check_setup rejects (STA-9762). The spare flops are on no chain.

On a copy of release 1.0's ``4_gpl.odb`` run through the stitch, resize and
detailed placement stages, all 1,000 spares and 161 tie cells came out legal,
with their masters, ties and dont_touch unchanged, spread as the table shows.
In the release 1.1 layout all of them are placed and routed, and LVS,
equivalence, the structure check and the own scan check passed with them
(``runs/release-1.1.rst``).

.. list-table::
   :header-rows: 1

   * - band
     - other cells
     - spares
     - in use from release 1.2
   * - west strip
     - 2,829 (2.6%)
     - 19 (1.9%)
     - 0
   * - west banks
     - 14,835 (13.8%)
     - 146 (14.6%)
     - 0
   * - centre
     - 72,834 (67.6%)
     - 692 (69.2%)
     - 6
   * - east banks
     - 14,068 (13.1%)
     - 123 (12.3%)
     - 0
   * - east strip
     - 3,148 (2.9%)
     - 20 (2.0%)
     - 0

The strips hold fewer spares than their share after legalization, because
most of their area lies in the port registers' regions.

Release 1.2 takes two ``nor2``, two ``and2``, one ``or2`` and one ``mux2``
spare from the two tiles nearest ``u_csr.reg_error`` (x 164.3 to 166.9 um,
y 291.9 to 307.8 um, in the centre band), and leaves 994
(``runs/eco-1.2.rst``).

Checks
------

``flow/check_floorplan.py`` holds the placed DEF and the flow's settings to
these targets. ``make check-floorplan`` runs it on the placed design and on
``tests/cases/floorplan_bad``, a small DEF that breaks 16 of the 17 checks and
must fail exactly those.

.. list-table::
   :header-rows: 1

   * - check
     - target
   * - ``outline``
     - die width 1.0 to 1.25 times its height, as planned
   * - ``start_utilization``, ``placed_utilization``
     - 50 to 54% from the netlist, at most 62% placed
   * - ``placed``
     - every instance placed
   * - ``macro_count``, ``macro_placement``
     - 9 + 9 + 1 SRAMs and the sensor, R0 or MY, fixed, inside the core, on
       the site grid, not overlapping
   * - ``sensor_position``, ``sensor_keepout``, ``sensor_blockages``
     - within 25 um of the bank array's centre, no cell within 4 um, the
       placement blockage and M1 to M5 routing blockages in place
   * - ``sensor_registers``
     - every register whose output reaches a ``trim`` pin, or whose D pin a
       ``code`` pin reaches, through buffers and inverters, within 20 um of
       that pin (x plus y, centre to centre) and outside the 4 um keep-out;
       every pin of both buses reaches a register
   * - ``pin_sides``, ``bus_pins_between_straps``
     - every pin on its interface's edge and layer, as planned, and the bus
       pins clear of the M7 straps
   * - ``signal_layers``
     - signal routing layers and pins within M1 to M7
   * - ``supply_grid``
     - both nets on M1 and M5 to M9, pins on M9, an M7 strap at least every
       10.5 um
   * - ``scan_coverage``, ``scan_chains``, ``scan_enable_tree``
     - every flop scanned but the reset synchronizers and the spare flops
       (``spare_*``), 40 chains of at most
       600 flops each on their own clock, from ``scan_in[i]`` to
       ``scan_out[i]``, none ending on a synchronizer's first stage, and
       every SE pin behind ``scan_en`` with at most 64 loads on its port net

Clock tree
----------

The tree is built on the detailed placement by ``flow/clock_tree.tcl`` and
repaired by ``flow/tree_repair.tcl``. Each clock gets its own tree from its
port, and the tree runs through the clock gates, which it balances against
the ungated registers. The netlist holds the RTL's 119 clock gates and those
that synthesis made of load enables, which the scan swap stage joins by clock
and enable. Before the tree is built, each gate is copied once for every
cluster of at most 24 of its registers within 40 um, and each copy is placed
at its cluster's median, because a gate that stands beside its enable logic
drove a tree of its own across half the die
(``runs/clock-tree-closure.rst``). A cluster of up to four registers joins a
nearby cluster of the same gate within the same bounds (see Gate copies).
Each copy is sized by its registers, an SLVT ``ICGx2`` up to four registers
and one size more for each five up to ``ICGx5``, and every gate is a leaf of
the tree, which drives its registers without a buffer between
(``runs/recovery-trials.rst``). The gate of each SRAM
is moved to its macro's clock pin as an ``ICGx5``. After the tree, ``flow/scan_order.tcl`` stitches the chains again by clock leaf and
then by place, so that consecutive flops share a leaf and the shift paths
need few hold buffers (``runs/scan-order.rst``).

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - tree cells
     - ``BUFx4f``, ``BUFx6f``, ``BUFx8``, ``BUFx12f`` in SLVT
   * - root cell
     - ``BUFx16f`` in SLVT
   * - leaf clusters
     - at most 24 sinks within 40 um
   * - distance between tree cells
     - at most 80 um
   * - skew limit
     - 30 ps, routing reserve included
   * - slew aim at the clock pins
     - 60 ps at SS
   * - wire estimate
     - the kit's extraction rules, by the layers that the nets will be
       routed on
   * - clock nets in routing
     - routed first, each within 1.5 times its span plus 10 um

SLVT cells keep the insertion delay low, and with it the share of the 5%
derates that clock reconvergence does not give back. With the SRAM gates an
LVT tree put the registers at 405 to 440 ps at the tree stage, and an SLVT
tree at 320 to 347 ps (``runs/recovery-trials.rst``). Larger cells and
clusters cut the latency by 80 ps at the tree stage but left setup 160 ps and
hold 280 ps worse after the global-route repair (``runs/route-clock-tree.rst``).

Each SRAM clock pin is driven by its own gate (``plan.rst``), which the
clock-tree stage moves next to the pin as an ``ICGx5`` before the tree is
built. The gates and the sensor clock pin stay on their nets while the tree is
built, and the tree builder balances each with the registers. In release 1.0,
before the gates, the tree builder put a ``BUFx8`` within 2 um of each SRAM
pin, the pins arrived at 437 to 457 ps at SS without derates at the tree
stage, and taking the pins off before the tree and hanging them on leaves
afterwards doubled their slews.
``reports/clock_tree.rpt`` lists each macro clock pin's arrival and slew.

Once the tree stands, ``clock_tree_built`` is set and the constraints are
read again, so that the port budgets count from the mean clock arrival at the
registers. Every later stage reads the constraints with the clocks propagated
and reads them once more after its parasitics are estimated.

The repair after the tree runs ``repair_design`` on the new clock nets, setup
repair at SS and hold repair at SS and FF with a margin of 15 ps, then
legalizes and repeats both repairs once. It ends by checking the ``scan_en``
tree: every SE pin must be reached through buffers from the port, with at most
64 loads on any net of the tree.

Gate copies
~~~~~~~~~~~

The clusters come from halving. The registers of a gate are split in two by
count across the longer side of their box, and each half again, until every
part holds at most 24 registers within 40 um (half perimeter). Because the cut
falls at the median and not at the widest gap, halving leaves a part of a few
registers wherever a few registers stand apart from the rest of their half,
and such a part often lies next to a part of the other half. Each part of up
to four registers therefore joins the part of the same gate whose union with
it has the smallest half perimeter, provided that the union still holds at
most 24 registers within 40 um (``join_small_groups`` in ``flow/tree.tcl``).
Parts are taken in the order of the split and joined one at a time until no
small part can join, so the result follows from the placement alone. A part
that stays alone has no other part of its gate that it can join within the
bounds, and each SRAM gate drives only its macro's clock pin. The clock-tree
stage logs the gates by the number of clock pins that each drives, as split
and once joined, on lines that begin with ``clock gates:``.

A copy drives its registers without a buffer, so the skew that it adds is set
by the length and load of its leaf net, and the bound on the union keeps both
within what the split already allows every other copy. The bounds of the
split stay as they are: copies of up to 32 registers within 50 um removed 280
copies in release 1.1 but raised the skew from 32.3 to 36.5 ps
(``runs/recovery-trials.rst``).

After the tree is built, every net of the tree that a buffer drives is routed
at twice the layers' spacing (``clock_spacing`` in ``flow/clock_tree.tcl``).
The clock power's largest part is the tree's buffers switching their wire
every cycle, and most of that wire's capacitance is to its neighbours. The
nets behind the gates switch only when enabled and keep the default rule.

Gates by fan-out in the final layout of the tree at a 0.9375 ns core clock
(``make gds`` at ff1296e, 19 SRAM gates in the first column):

.. list-table::
   :header-rows: 1

   * - gates driving
     - 1
     - 2
     - 3 to 4
     - 5 to 8
     - 9 to 16
     - 17 to 24
     - more
     - all
   * - as split
     - 366
     - 239
     - 485
     - 661
     - 604
     - 206
     - 0
     - 2,561
   * - joined
     - 40
     - 82
     - 198
     - 628
     - 723
     - 230
     - 0
     - 1,901

Four attempts, each built to GDS and judged by the sign-off command's
``slack`` and ``power`` checks and the own check ``clock_tree`` on the slack
check's reports, unless the row says otherwise. Runs A and B start from the
placement of 438eb94 (before the sensor's registers were boxed), runs C to E
from the placement of the tree with those boxes, which is also that of the
final layout; D and E route the same detailed placement with the tree
rebuilt. The cells and area are the final cell report's.

.. list-table::
   :header-rows: 1

   * - run
     - joined parts
     - tree nets at twice the spacing
     - clock gates
     - tree buffers
     - ``clock_power_mw``, ``power_mw`` at TT
     - ``clk`` skew at SS and FF, latest register at SS
     - setup at SS, hold at FF
   * - A
     - none
     - no
     - 2,696
     - 837
     - 11.88, 63.04
     - 41.8 ps, 37.7 ps, 353.9 ps
     - +20.9 ps, +15.0 ps
   * - B
     - up to two registers
     - no
     - 2,241
     - 618
     - 10.43, 61.58
     - 43.2 ps, 35.8 ps, 323.1 ps
     - +17.3 ps, +10.3 ps
   * - B4 (layout tool only)
     - up to four registers
     - no
     - 1,999
     -
     - 10.16 (layout tool)
     - 48.5 ps on the layout tool's extraction, over the bound
     - not signed off
   * - C
     - up to two registers
     - no
     - 2,150
     - 603
     - 10.30, 60.77
     - 36.7 ps, 32.5 ps, 317.1 ps
     - +31.4 ps, +14.3 ps
   * - D
     - up to two registers
     - yes
     -
     -
     - 10.17, 60.57
     - not run
     - +24.4 ps, +11.6 ps (layout tool)
   * - E
     - up to four registers
     - yes
     - 1,901
     - 357
     - 8.56, 58.96
     - 34.9 ps, 28.3 ps, 276.3 ps
     - +22.5 ps, +11.7 ps

Joining parts of up to two registers removed 455 gates and 219 tree
buffers and 1.45 mW (A to B), and left the clock power 0.1 to 0.2 mW over
its goal of 10.2 mW (B, C). The wider spacing alone took 0.13 mW (C to D).
Parts of up to four registers without it raised the skew over its bound on
the layout tool's extraction (B4), with the earliest and latest registers
on copies that were not joined: the change came from the tree above the
gates, which the tree builder laid out anew for fewer leaves. With both, the
tree builder had 1,901 leaves to balance and built 357 buffers for them
where C had 603, so the clock power fell by 1.74 mW to 8.56 mW, and skew and
latency fell too (E). The final layout is E's choice rebuilt from the
RTL; its figures are those of ``runs/signoff.csv`` and the README.

Routing
-------

Global routing (``flow/global_route.tcl``) keeps signals on M2 to M7 and clock
trunks on M4 to M7, with a capacity adjustment of 0.25 on every layer. The
design is then repaired on the global-route parasitics, setup first and hold
with a margin of 10 ps, legalized and routed again incrementally. Area is
priced lower in this repair than in placement, because the core is little
over half full. The
congestion reports stay in ``reports/congestion_route.rpt`` and
``reports/congestion_repaired.rpt``.

Detailed routing (``flow/detail_route.tcl``) uses M2 to M7, with M1 for pin
access only, so that no signal or clock wire reaches M8 or M9, which belong
to the grid. The top layer is the specification's M7. The routed design is
then repaired once more on extracted parasitics, with margins of 5 ps for
setup and hold, and the nets that the repair changed are routed again. Markers
that the router leaves stay in ``reports/route_drc.rpt``, and the final stage
fails on any.

The layout of record is described in ``runs/route-first.rst``. Before the
sensor went onto the 2.16 um grid and the back-to-back macros 0.072 um apart,
the router left 26 markers on those fixed shapes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - router markers
   * - repair after the tree, placement estimates
     - -8.5
     - -4.2
     -
   * - global route and repair
     - -87.0
     - -12.8
     -
   * - routed, extracted
     - -25.2
     - -2.4
     - 0
   * - repaired after routing, final
     - +6.1
     - +10.7
     - 0

On the layout of the second whole sign-off run (``runs/signoff-second.rst``),
with the gate copies, the chain order after the tree, the port regions and
the decap fill, the final stage gave +4.0 ps of setup and +7.4 ps of hold,
and sign-off +3.7 and +8.3 ps, with no router marker.

Fill and final database
-----------------------

``flow/fill.tcl`` closes every gap in the rows with ``DECAPx10`` to
``DECAPx1`` cells first and ``FILLER`` and ``FILLERxp5`` cells in what is
left, and keeps the taps where they are. Each gap takes the threshold flavour
of the cells beside it, so all three flavours are offered. The stage then
checks that the cells of each row height cover the rows from end to end.
Fillers alone numbered about 1.5 million, because the kit's largest filler is
two sites wide, and made a database that the sign-off tools could load only
one at a time; with decap cells first the fill takes about 222,000 cells, and
the drc, lvs and routing checks pass on it (``runs/fill-decap.rst``).

``flow/final.tcl`` checks the placement and the ``scan_en`` tree, and writes
``13_final.odb``, ``hie_final.def`` and ``hie_final.v`` before any
extraction, because extraction drops the router's patches. The netlist leaves
out taps, decap cells and fillers. The stage then extracts the routed wires and writes the
setup, hold and limit reports under ``reports/final_*``.

GDS and hand-off views
----------------------

``flow/gds_merge.py`` streams ``hie_final.def`` to ``hie.gds`` in KLayout, with
the platform's layer map and the cell layouts of the three threshold flavours.
The SRAMs and the sensor have no layout in the platform and stay empty cells
placed at their DEF positions. The stream fails on any other cell without a
layout and on any cell that is placed nowhere.

``make views`` collects what chip integration needs in ``build/pnr/views``.
The files, how each is written and how ``make views-check`` reads each back
are given in ``integration.rst``.
