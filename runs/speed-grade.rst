Speed grade at 0.9375 ns
========================

The next speed grade runs the core clock ``clk`` at 0.9375 ns (1,066.7 MHz).
``hclk`` stays at 4.0 ns and ``sns_clk`` at 20.0 ns, and every other figure of
the specification is unchanged, port budgets included. The released layout of
release 1.2 (commit 682404f, the layout that its sign-off run judged) was timed
at the new period without any change to it. The constraints come from
``make speed-sdc``, whose ``func.sdc`` differs from ``constraints/func.sdc``
only in the ``clk`` period, so the crossing and reset bounds of
``constraints/hie.sdc`` that count one ``clk`` period tighten with it.

The RTL of the tree (release 1.2's function) was also synthesized and placed
with the flow as it stands and the constraints at 0.9375 ns, once, and timed
the same way in the placed form (clocks ideal, wires estimated).

Classes
-------

Released layout of release 1.2, routed, setup at SS in func mode, classes
whose worst path lies within 60 ps of failing:

.. list-table::
   :header-rows: 1

   * - class
     - detail
     - failing
     - worst (ps)
     - TNS (ps)
     - under 100 ps
   * - own logic
     - ``u_csr``
     - 2
     - -10.3
     - -13.0
     - 6
   * - port input
     - fill
     - 0
     - +8.3
     - 0
     - 162
   * - port input
     - through-bus
     - 0
     - +9.0
     - 0
     - 174
   * - own logic
     - ``u_bank`` to ``u_tracker``
     - 0
     - +10.8
     - 0
     - 178
   * - own logic
     - ``u_tracker``
     - 0
     - +36.8
     - 0
     - 116
   * - port input
     - record
     - 0
     - +38.5
     - 0
     - 91
   * - own logic
     - ``u_bank``
     - 0
     - +44.7
     - 0
     - 16
   * - own logic
     - ``u_ingest`` to ``u_crc``
     - 0
     - +47.8
     - 0
     - 122
   * - own logic
     - ``u_record`` to ``u_compare``
     - 0
     - +53.3
     - 0
     - 6
   * - own logic
     - ``u_pool`` to ``u_tracker``
     - 0
     - +54.6
     - 0
     - 22
   * - port input
     - commands
     - 0
     - +57.5
     - 0
     - 34
   * - clock gate enable
     - ``u_pool``
     - 0
     - +58.4
     - 0
     - 2

Trial placement of the tree's RTL at 0.9375 ns, detailed placement, setup at
SS in func mode, every class with a path under 50 ps:

.. list-table::
   :header-rows: 1

   * - class
     - detail
     - failing
     - worst (ps)
     - TNS (ps)
     - under 50 ps
   * - own logic
     - ``u_tracker``
     - 14
     - -24.6
     - -114.2
     - 78
   * - own logic
     - ``u_csr``
     - 1
     - -14.2
     - -14.2
     - 4
   * - own logic
     - ``u_record`` to ``u_compare``
     - 1
     - -13.4
     - -13.4
     - 4
   * - own logic
     - ``u_ingest`` to ``u_crc``
     - 2
     - -6.4
     - -12.9
     - 66
   * - own logic
     - ``u_bank`` to ``u_tracker``
     - 4
     - -1.9
     - -4.8
     - 13
   * - own logic
     - ``u_record``
     - 0
     - +7.2
     - 0
     - 2
   * - own logic
     - ``u_csr`` to ``u_crc``
     - 0
     - +27.5
     - 0
     - 4
   * - own logic
     - ``u_bank``
     - 0
     - +36.6
     - 0
     - 2
   * - own logic
     - ``u_crc`` to ``u_fields``
     - 0
     - +46.9
     - 0
     - 1

No port, SRAM, reset input, crossing bound or clock gate enable has a path
under 50 ps in the trial placement. Hold at FF passes in both layouts (+12.3
ps routed, +10.7 ps placed), and shift mode, which runs every clock at 10 ns,
passes at SS and FF in both.

Sessions at each corner
-----------------------

Released layout at 0.9375 ns, each mode and corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - worst slack (ps)
     - TNS (ps)
     - failing endpoints
     - endpoints listed
     - wall time
     - peak memory (MB)
   * - func
     - SS
     - setup
     - -10.3
     - -13.0
     - 2
     - 1,055 under 100 ps
     - 2 min 14 s
     - 2,717
   * - func
     - FF
     - hold
     - +12.3
     - 0
     - 0
     - 407 under 20 ps
     - 2 min 12 s
     - 2,682
   * - shift
     - SS
     - setup
     - +7,451.9
     - 0
     - 0
     - none under 0 ps
     - 2 min 13 s
     - 2,718
   * - shift
     - FF
     - hold
     - +12.3
     - 0
     - 0
     - 407 under 20 ps
     - 2 min 11 s
     - 2,675

The released layout misses 0.9375 ns by 10.3 ps at SS, at two endpoints,
both in the occupancy sum of ``u_csr``. Every other setup endpoint passes, the
nearest ones by 8.3 to 10.8 ps. Hold does not depend on the period, and the
407 endpoints within 20 ps at FF are the same, with the same slacks, at 1.0
and at 0.9375 ns. Shift mode runs every clock at 10 ns, so the new grade does
not change it.

Timing sessions
---------------

``runs/speed_grade.tcl`` runs one mode at one corner in one ``openroad``
session, setup at SS and hold at FF, because a session with several corners
loaded mixes their clock latencies. It reads the kit's RVT, LVT and SLVT views
of the corner, the SRAM views and the sensor's view of the corner, and then
either a routed layout (an ``.odb`` with its SPEF, clocks propagated) or a
placed DEF with the LEFs that ``flow/common.tcl`` reads (parasitics estimated
from placement after the platform's ``setRC.tcl``, clocks ideal). The routed
form reads the SPEF before the SDC, because the port budgets take the
registers' mean clock arrival while the SDC is read, and it stops if a driven
net is missing from the SPEF. Every endpoint whose slack is under a bound
(``SPEED_SLACK_MAX``, 0 ps by default) is written with its worst path, with
full clock paths and input pins, to ``paths.rpt``, and the session's worst
slack, TNS, run time and peak memory to ``summary.tsv``.

The kit's ICG views condition one falling arc of ``GCLK`` on
``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1 in shift mode the timer
then passes no clock through the gates, and a session on the unchanged views
left 25,696 endpoints unconstrained in shift mode at SS, against none with
the condition dropped. The script therefore times copies of the SEQ views
without it.

``runs/speed_grade.py`` reads each session, keeps the worst path of each
endpoint and writes ``paths.tsv``: endpoint, startpoint, clocks, slack,
required and arrival times, data path delay, logic depth, cell and wire
delay, the launch arc (the SRAM access where a macro starts the path), clock
latency at launch and capture, the reconvergence credit and the skew after
it, and any ``max_delay`` bound. It then puts every endpoint in one class.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - detail
   * - reset input
     - paths from ``rst_n``, ``hresetn`` and ``sns_rst_n``
     - the pin
   * - crossing bound
     - ``max_delay`` paths between two clocks
     - launch and capture clock
   * - SRAM read, SRAM write
     - paths launched at a macro's clock pin, or captured at a macro's input
     - macro kind
   * - port input, port output
     - paths from an input or to an output
     - interface, by port prefix
   * - clock gate enable
     - ``ENA`` or ``SE`` of an ICG
     - unit of the gate
   * - scan chain
     - ``SI`` pins
     - unit
   * - own logic
     - register to register on one clock
     - unit, or start and end unit, then register group
   * - other
     - anything else
     - launch and capture clock

The script stops when the failing endpoints it read do not add up to the
session's own TNS, or when its worst endpoint is not the session's worst
slack. It failed as it should on a copy of the SS session with one failing
path taken out (-10.270 ps read against -13.001 ps) and on a report cut off
inside its first path. The Tcl script stopped on a SPEF of another layout
(12,339 driven nets without parasitics) and when given both layout forms.
No endpoint of any session fell in ``other``.

Check against sign-off at 1.0 ns
--------------------------------

The same script with ``constraints/func.sdc`` on the same layout and
parasitics gave sign-off's figures exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off (ps)
     - own session (ps)
   * - setup, func, SS
     - +52.230
     - +52.230
   * - hold, func, FF
     - +12.297
     - +12.297

The endpoints under 100 ps at SS (16) and under 20 ps at FF (407) were the
same endpoints as in sign-off's timing report, and their slacks agreed within
0.05 ps, the rounding of the reports.

Margins of the other classes on the released layout
---------------------------------------------------

The SRAM writes keep 62.7 ps (bucket rows) and 74.4 ps (pointer slots), the
only SRAM read under 100 ps (bucket rows) keeps 94.5 ps, and the other clock
gate enables keep 76.7 ps or more. No reset input, crossing bound or port
output other than one through-bus bit (+90.3 ps) comes within 100 ps.

Worst paths of the released layout
----------------------------------

Skew is the capture clock less the launch clock after the reconvergence
credit. For a port input the launch clock is that of the reference register,
the register nearest the mean arrival from which the budget counts, and the
timer gives no credit between it and the port register.

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cells
     - cell + wire (ps)
     - skew (ps)
     - make-up
   * - ``u_csr.last_slots[1]`` to ``u_csr.slots_used[14]``
     - -10.3
     - 26
     - 870.5 + 2.1
     - -15.5
     - 12 FAx1 (7 RVT, 5 LVT) in a ripple carry, 10 SLVT INVx1, 4 gates
   * - ``u_csr.last_slots[1]`` to ``u_csr.slots_used[13]``
     - -2.7
     - 25
     - 873.8 + 2.0
     - -15.5
     - the same chain
   * - ``u_csr.last_slots[1]`` to ``u_csr.slots_used[12]``
     - +8.9
     - 25
     - 862.6 + 2.0
     - -15.2
     - the same chain
   * - ``fil_data[73]`` to ``u_spill.u_fill_in.out_data[73]``
     - +8.3
     - 5
     - 330.9 + 1.2
     - -45.3
     - input buffer, AO32x1, three hold buffers of 206.6 ps
   * - ``tbus_in[220]`` to ``u_through.south[220]``
     - +9.0
     - 4
     - 265.0 + 4.0
     - -44.8
     - four hold buffers of 248.5 ps
   * - ``g_bank[2].u_bank.bank_rsp_valid`` to ``u_tracker.phase[94]``
     - +10.8
     - 22
     - 823.4 + 19.7
     - -25.1
     - 5 RVT and 10 LVT cells, two hold buffers of 67.7 ps
   * - ``u_tracker.g_entry[17].loc_q[8]`` to ``u_tracker.stage_target[1]``
     - +36.8
     - 24
     - 793.4 + 19.6
     - -34.4
     - all SLVT
   * - ``rec_len[1]`` to ``u_record.head[2]``
     - +38.5
     - 4
     - 296.8 + 6.3
     - -36.3
     - three hold buffers of 189.2 ps
   * - ``g_bank[4].u_bank.delta[0]`` to ``g_bank[4].u_bank.slots[11]``
     - +44.7
     - 14
     - 811.6 + 1.3
     - -13.8
     - 11 FAx1 in RVT in a ripple carry
   * - ``u_ingest.head[177]`` to ``u_crc.state[16]``
     - +47.8
     - 20
     - 743.2 + 49.7
     - -38.9
     - 16 SLVT and 4 LVT cells

Cell delay includes the launch register's clock-to-output, 109.1 ps on the
``u_csr`` paths. No path under 60 ps starts at an SRAM.

What the released layout's classes point to
-------------------------------------------

``u_csr`` occupancy sum (failing). The second stage of the occupancy sum adds
the four registered pair sums and ``last_slots`` into ``slots_used`` in one
cycle. Synthesis built it as a ripple of full adders, and wires are 2 ps of
873 ps, so placement cannot give the 10.3 ps back. The register boundary can
move instead. A third stage that registers two partial sums would shorten the
chain, and ``OCCUPANCY`` and the ``THRESHOLD`` interrupt would then follow the
bank counts one cycle later. Neither is on the hit path or the overflow hop,
so the hit latency (8 of its 8 cycles) and the hop (2 of its 3) are untouched.
The other way is Vt, since 16 of the 26 cells are RVT or LVT, but no SLVT swap
was timed here and the SLVT share is limited to 25% of the cells.

Port inputs of fill, through-bus, record and commands (+8.3 to +57.5 ps).
These paths are short, with at most an input buffer and one gate besides two
to four hold buffers, which take 184 to 300 ps at SS. Their capture registers
are clocked 34 to 45 ps before the reference register, with no reconvergence
credit. In sign-off's FF timing of the release run the same inputs keep hold
slack of +58.4 ps (``fil_data[73]``), +56.6 ps (``tbus_in[220]``), +53.8 ps
(``rec_len[1]``) and +79.8 ps (``cmd_data[62]``), so part of the hold
buffering can go. These point to sizing of the hold buffers and to the tree at
the port registers.

``u_bank`` to ``u_tracker`` results (+10.8 ps). 22 cells of logic, mostly RVT
and LVT, with two hold buffers (67.7 ps at SS) on the worst path, and the
capture clock 25 ps earlier. The endpoint keeps +68.0 ps of hold at FF in the
release run, so the hold buffers and the Vt of the cells are the first
things to try.

``u_tracker``, ``u_ingest`` to ``u_crc``, ``u_record`` to ``u_compare`` and
``u_pool`` to ``u_tracker`` (+36.8 to +54.6 ps). 19 to 24 cells deep, with
18 to 75 ps of wire and 34 to 39 ps of skew. The first three are mostly SLVT
already, while 11 of the 19 cells from ``u_pool`` are RVT or LVT. The CRC step
(edge 0 to 1) lies on the hit path, which has no cycle to give, so a miss
there would be mended by restructuring or placement. They pass on the
released layout.

``u_bank`` slot counts (+44.7 ps). A ripple of 11 full adders, 13 of its 14
cells RVT, which points to Vt.

Placed form on the released placement
-------------------------------------

The placed form was run on release 1.2's own detailed placement
(``hie_placed.def`` of the release run, before the clock tree) with the
0.9375 ns constraints, to check that form of the script. Clocks are ideal and
wires estimated, so the figures are not those of the routed layout. Setup at
SS was -36.8 ps with TNS -623.2 ps at 56 endpoints, and hold at FF +5.2 ps.
Each session took 58 s and 1,279 MB.

.. list-table::
   :header-rows: 1

   * - class
     - detail
     - failing
     - worst (ps)
     - TNS (ps)
   * - own logic
     - ``u_csr``
     - 3
     - -36.8
     - -94.5
   * - own logic
     - ``u_tracker``
     - 23
     - -28.0
     - -267.8
   * - own logic
     - ``u_tracker`` to ``u_bank``
     - 1
     - -23.1
     - -23.1
   * - own logic
     - ``u_ingest`` to ``u_crc``
     - 22
     - -22.4
     - -191.0
   * - own logic
     - ``u_bank`` to ``u_tracker``
     - 6
     - -18.8
     - -43.6
   * - own logic
     - ``u_pool`` to ``u_tracker``
     - 1
     - -3.3
     - -3.3

Trial placement at 0.9375 ns
----------------------------

The RTL of the tree (commit 28b7d73, release 1.2's function) was synthesized
and placed once with the flow as it stands, from the constraints of ``make
speed-sdc``, and once at 1.0 ns for comparison:

::

    make place SYNTH_DIR=build/speed-937.5/synth PNR_DIR=build/speed-937.5/pnr \
        SYNTH_SDC=build/speed-937.5/constraints/func.sdc \
        PNR_SDC="build/speed-937.5/constraints/func.sdc flow/place.sdc"
    make place SYNTH_DIR=build/speed-1000/synth PNR_DIR=build/speed-1000/pnr

Each took under two minutes. The placed DEFs were then timed in the placed
form at SS and FF, and the cells counted from the DEF with the LEF sizes
(taps aside, the 1,000 spares and their ties in).

.. list-table::
   :header-rows: 1

   * - figure
     - at 1.0 ns
     - at 0.9375 ns
   * - standard cells synthesized
     - 79,519
     - 78,846
   * - synthesis estimate of the clock
     - met with 4 ps to spare
     - met with 0 ps to spare
   * - placed cells
     - 93,453
     - 93,454
   * - cell area (um2)
     - 15,565.1
     - 15,481.3
   * - SLVT share
     - 7.24%
     - 9.90%
   * - utilization of the core
     - 54.3%
     - 54.2%
   * - setup at SS, func (own session)
     - +6.7 ps, TNS 0
     - -24.6 ps, TNS -159.5 ps, 22 endpoints
   * - hold at FF, func (own session)
     - +10.8 ps
     - +10.7 ps
   * - setup in the flow's own report
     - +7.3 ps
     - -237.8 ps, 59 endpoints

The trial is a placement, with ideal clocks and estimated wires, so its
slacks are not those that a routed layout would have. On release 1.2 the
same form read -36.8 ps on the released placement where the routed layout
reads -10.3 ps. Against that placement (56 failing endpoints, TNS -623.2 ps)
the trial, synthesized and placed for the new period, fails at 22 endpoints
with a quarter of the TNS, for 2.7 points more SLVT and 84 um2 less cell
area than the same RTL placed at 1.0 ns. The cell count is the same, so the
flow met the tighter clock mostly by Vt.

The flow's own report leaves ``scan_en`` free, so that the shift paths get
hold repair, and its worst paths are 36 from ``scan_en`` to the scan enables
of ``sensor_if``'s registers on ``sns_clk``, at -237.8 ps. ``flow/place.sdc``
gives ``scan_en`` ten ``clk`` periods into ``clk`` only. At 1.0 ns a
``sns_clk`` edge falls on a ``clk`` edge, so these paths had a whole period.
At 0.9375 ns 20 ns is not a whole number of ``clk`` periods, and the nearest
edges are 312.5 ps apart. The paths into ``hclk`` are bounded by the
crossing's ``set_max_delay`` and are not affected. Sign-off holds ``scan_en``
at 0 in func mode and runs every clock at 10 ns in shift mode, so it never
sees these paths, but the flow's repair works on them. They point to the
constraints: the same bound from ``scan_en`` into ``sns_clk`` (and ``hclk``)
in ``flow/place.sdc``.

The classes at SS and what their worst paths point to:

- ``u_tracker`` (14 endpoints, -24.6 ps): the issue register ``stage_req``,
  loaded from a round-robin pick over 32 entries and a mux of their views.
  18 to 20 cells, 13 of 18 RVT or LVT on the worst path, 13 to 75 ps of wire.
  The request issued here is edge 3 of the first-bucket hit, which has no
  cycle to give, so no register boundary can move. The fix is Vt and sizing
  in the cycle first, then a select restructured within the same cycle in
  the RTL.
- ``u_csr`` (1, -14.2 ps): the occupancy sum, as on the released layout.
  22 cells, 9 RVT and 8 LVT, 2 ps of wire. Vt, or a third stage of the sum in
  the RTL, which makes ``OCCUPANCY`` and the ``THRESHOLD`` interrupt one
  cycle later and touches neither latency limit.
- ``u_record`` to ``u_compare`` (1, -13.4 ps): the record return's address
  compared with the probe's expected address, 18 cells, 7 RVT, 61 ps of
  wire. Vt first. A register boundary could move here, since the record
  return lies after the probe request that ends the hit latency, for one
  cycle more from the last record beat to the compare result.
- ``u_ingest`` to ``u_crc`` (2, -6.4 ps): the CRC step, 15 cells, 8 RVT and
  4 LVT. Edge 0 to 1 of the hit path, with no cycle to give: Vt and sizing.
- ``u_bank`` to ``u_tracker`` (4, -1.9 ps): a bank's ready into the issue
  pick, 25 to 27 cells with 68 to 100 ps of wire between the banks' channels
  and the centre. Placement and Vt.

The trial placement was not taken further than detailed placement: no clock
tree, routing or sign-off run was made on it.

What was run
------------

Each session, from the project's root, with ``REL`` the release run's
sign-off folder, ``S`` the folder of ``make speed-sdc``, ``MODE`` and
``CORNER`` as in the first table and ``BOUND`` 100 ps at func SS, 20 ps at FF
and 0 ps at shift SS:

::

    SPEED_OUT=build/speedsta/NAME SPEED_MODE=MODE SPEED_CORNER=CORNER \
    SPEED_SDC=$S/MODE.sdc SPEED_SLACK_MAX=BOUND \
    SPEED_ODB=$REL/layout/final.odb SPEED_SPEF=$REL/parasitics/CORNER.spef \
    PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
    SENSOR_LIB_SS=macros/thermal_sensor/thermal_sensor_ss.lib \
    SENSOR_LIB_FF=macros/thermal_sensor/thermal_sensor_ff.lib \
    openroad -no_splash -threads 4 -exit runs/speed_grade.tcl
    python3 runs/speed_grade.py build/speedsta/NAME

The placed form replaces ``SPEED_ODB`` and ``SPEED_SPEF`` with ``SPEED_DEF``
and ``SENSOR_LEF=macros/thermal_sensor/thermal_sensor.lef``. Two sessions ran
at a time with four threads each. The 1.0 ns check ran func at SS and FF with
``constraints/func.sdc``, and the placed form func at SS (bound 50 ps) and FF. The
trial placement at 0.9375 ns ran in the placed form in func and shift mode
at SS and FF (bounds 50, 0 and 20 ps), with ``build/speed-937.5/pnr/hie_placed.def``
and the constraints of ``make speed-sdc``, and the placement at 1.0 ns in
func mode at SS and FF with ``constraints/func.sdc``.

No fix was made or timed. Hold was judged at FF and setup at SS only, as
sign-off judges them, and TT was not run. The SRAM views are typical only,
so every path that starts or ends at a macro is an estimate.

Closure at 0.9375 ns
--------------------

The fixes were made in this order, each judged at placement or on a layout
built to GDS before the next. Every figure names the run that made it; the
run names are those of ``runs/runs.csv``.

The flow's own constraints (438eb94)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/place.sdc`` now bounds ``scan_en`` by ten ``clk`` periods into
``hclk`` and ``sns_clk`` as into ``clk``. With the constraints of 438eb94
the flow's worst paths at placement are the design's own, in the classes
that sign-off's timing shows, and no longer the 36 paths from ``scan_en``
into ``sns_clk``. The placement of the flow at that commit, built on to GDS
(run ``speed-flow-1``), passed sign-off's ``slack`` check at 0.9375 ns with
func setup +20.9 ps at SS (``rec_data[28]`` to ``u_record.head[72]``) and
hold +15.0 ps at FF, 103,489 cells, 16,951.9 um2 and 18.91% SLVT, but
11.88 mW of clock power against the goal of 10.2.

The classes at placement, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement of the tree with the sensor's registers boxed beside their
pins (558367a, run ``speed-placed-3``) was timed in the placed form, func
at SS with a bound of 50 ps, in the same session as the trial placement
above:

.. list-table::
   :header-rows: 1

   * - class
     - trial placement (no fix)
     - placement with the constraint fix
   * - ``u_tracker``, issue select
     - -24.6 ps, 14 endpoints
     - +15.9 ps
   * - ``u_csr``, occupancy sum
     - -14.2 ps, 1
     - +29.2 ps
   * - ``u_record`` to ``u_compare``
     - -13.4 ps, 1
     - +36.5 ps
   * - ``u_ingest`` to ``u_crc``, CRC step
     - -6.4 ps, 2
     - -8.5 ps, 2 (TNS -17.0 ps)
   * - ``u_bank`` to ``u_tracker``
     - -1.9 ps, 4
     - +22.1 ps

In the trial the repair at placement spent itself on the ``scan_en`` paths
at -237.8 ps, and left the design's own classes as synthesis gave them.
With the bound written, the same repair (Vt and sizing, with the settings
unchanged) reached the design's own paths: every class but the CRC step
passed at placement. The CRC step's two endpoints (``u_ingest.head[177]``
to ``u_crc.hash[26]`` and ``u_crc.state[26]``, 20 cells, 8 RVT and 5 LVT)
missed by 8.5 ps at placement, and the tree repair, which times with the
built tree, mended them: every routed layout below passed sign-off's setup check, so
no path of the class fails there. So no class needed an RTL change, a macro move or a
placement constraint: the issue select and the CRC step of the hit path are
mended within their cycle by Vt and sizing, and the occupancy sum of
``u_csr`` keeps its two stages, so ``OCCUPANCY`` and the threshold interrupt
change in the same cycle as in release 1.2.

Not done, since no path asked for it: a region for the banks' results into
the tracker, a macro move, a change of the tree's latency at port registers,
and the removal of hold buffers on port inputs. The port registers' window
is the own check ``port_registers`` at 46.9 ps.

The clock power
~~~~~~~~~~~~~~~

The clock power was the one goal that the first layouts missed (11.88 mW
in ``speed-flow-1``, 10.30 mW once the gate copies of one or two registers
were joined). The gate copies of up to four registers are now joined with a
neighbouring copy of the same gate, and the tree's buffer-driven nets are
routed at twice the spacing: 8.56 mW in the trial from the same placement.
The attempts, one of which failed on skew, are in ``doc/floorplan.rst``
(Gate copies).

The final layout
~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` at ff1296e (run
``speed-record``, 48 min 51 s, layout to GDS by ``make gds`` in 5 min 17 s)
printed SIGNOFF PASS for ``hie`` at 0.9375 ns, every own check passed, and
its figures are in ``runs/signoff.csv``: setup +22.5 ps at SS, hold
+11.7 ps at FF, 58.95 mW at TT on the workload with 8.56 mW of clock,
16,547.4 um2 and 99,105 placed cells, 18.78% SLVT, 55.1% utilization, 2,648
port and register pairs within their bounds, static drop 1.27% (8.87 mV)
worst, and ``frozen`` passed its three items against release 1.1's final
DEF. These are the figures of the gate trial E to the picosecond and the
hundredth of a milliwatt. This run was not made with ``--release``, and the
hand-off views of this layout have not been built.
