First routed layout
===================

These runs took the 32-entry netlist (86,369 cells from synthesis) from the
floorplan to GDS with the stages after placement, on four threads and eight
for detailed routing. The clock tree is tree A of
``runs/route-clock-tree.rst``.

Floorplan faults that routing cannot mend
-----------------------------------------

With the committed floorplan (on an earlier netlist and tree, setup -43.9 ps
and hold +10.4 ps on global routes), detailed routing ended with 26 markers
after 14 rounds, every one of them on fixed shapes:

::

    violation type: Metal Spacing
        srcs: inst:g_bank\[1\].u_bank.u_pointer.u_macro inst:g_bank\[2\].u_bank.u_pointer.u_macro
        bbox = (74.9240, 32.4000) - (74.9520, 199.0000) on Layer M4
    violation type: Short
        srcs: net:net71826 obstruction:
        bbox = (174.7680, 151.1470) - (174.7920, 151.2310) on Layer M5
    [WARNING DRT-9910] 26 violations are left after 14 rounds; this layout does not close.

Seven are spacing markers between macros that stand back to back. The pointer
columns of neighbouring pairs, and the pool column against bank 3, are
0.028 um apart, and the key buffer is 0.014 um from bank 4, while M1 to M4
are obstructed to the macro edges and M4 asks 0.072 um beside wide metal.
The other 19 are the sensor's 19 signal pins. The sensor's origin
(y = 150.39) lies on the row grid but not on the 2.16 um grid, so its M4 pins
sit 0.006 um off the M4 tracks, and the router reached each of them from M5
through the routing blockage over the sensor (``DRT-9934``).

Four lines of ``flow/floorplan.py`` remove both causes: the sensor's y is
snapped to ``grid_y``, the back-to-back columns keep 0.072 um from their
neighbours and the key buffer 0.15 um, because its band edge lies off the
site grid, and the bank bands grow by that gap. The sensor then sits 1.6 um
from the array centre and the core grows by 0.4 um in width. The run below
used a copy of the generator with these changes, which the floorplan now
carries as ``back_gap`` and ``key_gap``.

Run with the floorplan change
-----------------------------

::

    make build/route/exp2/pnr/13_final.odb PNR_DIR=build/route/exp2/pnr PNR_NETLIST=build/route/frozen/hie.v

The detailed route closed with no marker, in about a minute on eight
threads:

::

    wrote build/route/exp2/pnr/reports/route_drc.rpt sha256=e3b0c44298fc...   (empty)
    [INFO LPN-0001] detailed_route: wall 50.46 s, cpu 299.28 s, peak 3954 MB

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - setup WNS at SS (ps)
     - setup TNS (ps)
     - hold WNS at FF (ps)
     - time
   * - detailed placement
     - placement, ideal clocks
     - +30.8
     - 0
     -
     - 3.5 min from the floorplan
   * - repair after the tree
     - placement
     - -8.5 (``scan_en`` to sensor SE pins)
     - -274
     - -4.2 (``rst_n``)
     - 0.5 + 2.7 min
   * - global route and repair
     - global routes
     - -87.0
     -
     - -12.8
     - 4.4 min
   * - routed, before the repair on extracted wires
     - extracted
     - -25.2
     - -197
     - -2.4
     - 1.0 min
   * - routed and repaired, final
     - extracted
     - +6.1
     - 0
     - +10.7
     - 0.5 min, then 0.8 and 0.6 for fill and final

The repair on extracted wires after routing (two rounds, each routed again)
closed both checks:

::

    [INFO RCX-0911] Round 1 kept: setup slack 4.951, total 0.000, hold slack 11.094, pins at or over limits 0.
    [INFO RCX-0911] Round 2 kept: setup slack 6.108, total 0.000, hold slack 10.715, pins at or over limits 0.
    setup_wns_ps 6.1
    hold_wns_ps 10.7
    hold_wns_ss_ps 30.3

The global route left no edge over its real capacity, and 3,533 tracks over
the capacity less the adjustment of 0.25, at 3,483 gcell edges. Those lie in
the channels of banks 2 and 3, over the pool column and beside the key
buffer. The final layout has 128,299 standard cells besides 18,375 taps and
1,538,907 fillers, 19,201 um2 of cells and taps, 12.9% SLVT, and 2.14 m of
signal wire, none of it on M1. Its GDS (``make gds``) holds 296 cells, of
which the three SRAM masters and the sensor are empty, and takes 337 MB.

Worst paths
-----------

At SS on extracted wires the worst path, before and after the last repair,
runs through the tracker's response selection, from ``u_tracker.phase`` to
``u_tracker.response_data``, with the clock 31 ps later at the launch than at
the capture. Its buffers drive 14 to 24 fF at slews near 100 ps:

::

                      470.9  470.9   clock network delay (propagated)
     16   24.5   96.1   67.9 1123.4 ^ rebuffer28799/Y (BUFx3_ASAP7_75t_SL)
                      439.6 1439.6   clock network delay (propagated)
                               6.1   slack (MET)

On global routes the record compare (``u_record.head`` to
``u_compare.addr_ok_q``, -121.9 ps in a run of the same settings) and the
tracker's stage request (``u_tracker.stage_req``) were worst, each with nets
of 15 to 36 fF and slews over 100 ps on the way. Before the last repair, the hold misses at FF were scan shift paths between
tracker entries (``g_entry[6].beat_q`` to ``g_entry[22].beat_q``, -2.4 ps),
with nothing between QN and SI. After it, the worst hold end is such a path
at +10.7 ps.

``rst_n`` into ``u_core_reset.capture`` is squeezed from both sides. Its
input delay counts from the reference register's clock arrival, so the
``set_max_delay`` of one period from the port leaves about 150 ps for the
port buffer and wire, while hold at FF wants more delay than that. The hold
repair after the tree stopped at -4.2 ps on it, and the final layout meets it
by 12.3 ps for hold and within the bound for setup.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - router markers
     - final setup WNS (ps)
     - final hold WNS (ps)
   * - earlier floorplan
     - macros 0.028 um apart, sensor on the row grid
     - 26
     - not reached
     - not reached
   * - this run
     - sensor on the 2.16 um grid, macros 0.072 um apart
     - 0
     - +6.1
     - +10.7

Once the floorplan carried the change, the committed scripts were run from an
empty folder to the hand-off views and gave the same figures to the
picosecond:

::

    make views PNR_DIR=build/route/pnr SYNTH_DIR=build/route/synth      14 min 34 s, 46 min of CPU
    setup_wns_ps 6.1
    hold_wns_ps 10.7

.. list-table::
   :header-rows: 1

   * - stages
     - time
   * - floorplan, grid, scan swap
     - 13 s
   * - global placement, stitch, resize, detailed placement
     - 2.4 min
   * - clock tree, repair
     - 2.6 min
   * - global route and repair
     - 4.2 min
   * - detailed route and repair
     - 1.6 min
   * - fill, final database and reports, GDS
     - 1.4 min
   * - views for three corners
     - 2.1 min

The routed DEF also passes all 16 checks of ``flow/check_floorplan.py``, at
57.0% placed utilization without the fillers.

Sign-off on the routed layout
-----------------------------

The sign-off command ran ``--only slack,electrical,clocks,routing`` on this
layout, from a copy of the configuration whose ``[files]`` named this run's DEF
and GDS. Slack and limits pass in both modes at all three corners. Each of
these checks fails only on its row in ``signoff/pending``, which nothing fails
under any more:

::

    FAIL  electrical   13 of 14 items passed, 4708 s
            fail pending/*: nothing fails under the pending row hie:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 4710 s
            fail pending/*: nothing fails under the pending row hie:slack: remove the row

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS SS / TT / FF (ps)
     - hold WNS SS / TT / FF (ps)
   * - ``func``
     - +16.1 / +169.9 / +255.1
     - +26.7 / +16.5 / +9.3
   * - ``shift``
     - +9016 / +9170 / +9255
     - +26.7 / +16.5 / +9.3

The worst setup end at SS is ``rst_n`` into ``u_core_reset.capture`` under its
bound of one period, and the worst hold end at FF is the scan shift path from
``u_tracker.g_entry[6].header_q[26]`` to ``g_entry[4].header_q[26]``.

Correction, from the first whole sign-off run (``runs/signoff-first.rst``):
on the same layout, rebuilt from a clean checkout, the routing check passed
with 0 violations, 0 opens and 0 shorts. The strip reports quoted below are
the check's raw material: it also ran strips on a second grid, and its
verdict leaves out the bare checker's false markers at the edges of its
tiles, as the sign-off command's help on the layout checks says. The
paragraphs below were written from the raw reports of a run that was stopped
before its verdict, and overstate the routing check's result.

The routing check fails. The command runs the open router's own checker in
strips of the die, and the first four strips held 32, 46, 100 and 254
markers. The same checker over the whole die, on the same 2.428 um grid,
found 515 markers on 274 nets, nearly all of them on one net each:

::

    121 Lef58EolKeepOut M2      28 Metal Spacing M3       26 Lef58SpacingEndOfLine M3
    113 Lef58EolKeepOut M3      28 Corner Spacing M2      18 Min Width M5
     32 Lef58EolKeepOut M4      27 Lef58EolKeepOut M6

    violation type: Metal Spacing
        srcs: net:_014291_
        bbox = (17.9280, 249.8090) - (17.9460, 249.8170) on Layer M3
      + ROUTED M3 ( 17937 249795 ) ( * 249831 )          (a 36 nm jog between two VIA23)

The layout's own router and its check of the final database find none, and
report every one of these rules as held. Two ways round it were tried and
neither finished:

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - the 274 nets rerouted by the open router, their wires taken off
     - stopped after 17 minutes of pin access at pins that the other wires
       had left without an access point (``DRT-1231``)
   * - the whole design routed by the open router from the global routes
     - the first pass took 37 minutes on eight threads and left 85,267
       markers, and the run was stopped in the second at 21.7 GB

Not checked here: IR drop, DRC and LVS of the GDS, and the verdicts of the
clock and routing checks. The command runs its tasks one at a time on this
layout, and its audit of the constraints against the paths took 65 minutes
on one thread for the functional mode at SS alone, so the run had not ended
when this record was written. A session of the flow on the final database, on
extracted wires puts the ``clk`` register arrivals at 430 to 569 ps at SS
(late, with derates), 1,393 of 21,054 registers more than 30 ps from the
mean, and the largest clock pin slew at 78 ps at SS.
