Sign-off of hie
===============

``hie`` is signed off by the sign-off command, configured in
``signoff/hie.toml`` with the specification's limits in
``signoff/hie.limits.toml``, and by the project's own scripts in
``signoff/scripts``. The scripts measure only what the command does not
check. Each judges one layout, given by its netlist, its DEF and the output
folder of a sign-off run on it, and exits non-zero on a miss and on any file
or report section that it cannot read. A miss that is allowed to land stands
in ``signoff/pending`` under the script's key.

Running
-------

``signoff/scripts/own.mk`` is included by the Makefile after the tool
includes::

    make own-checks OWN_NETLIST=build/pnr/hie_placed.v OWN_DEF=build/pnr/hie_placed.def \
        OWN_SIGNOFF=build/signoff-full

The three variables default to the placed netlist and DEF of ``PNR_DIR`` and
to the folder of ``make signoff``. For the finished layout they name the final
netlist, the final DEF and the sign-off run on them, which ``make signoff``
passes. ``OWN_DESIGN`` names the design file, ``design.json`` by default. Its
clock list gives the clock periods that the port register bounds and the reset
simulation follow, so a copy with another core period (``make
build/period-0.9375/design.json``) judges a layout or the RTL at that period.
Every script runs, its log goes to ``build/own-checks/NAME.log``, and the
target fails if any of them failed. ``make own-checks-bad`` runs each script
on its bad case in ``tests/cases`` and fails unless each script rejects its
case with the expected line. ``make own-checks-period-bad`` does the same for
the two scripts that follow the core period, with a run that must pass beside
each bad run.

.. list-table::
   :header-rows: 1

   * - key
     - script
     - measures
     - limit
   * - ``scan_flush``
     - ``scan_flush.py``
     - a pattern shifted through every scan chain of a netlist
     - every chain, exactly its length, with its inversions
   * - ``xprop_reset``
     - ``tools/sim/xprop_reset.py`` with ``xprop_reset_tb.sv``
     - control outputs in a four-state run of the RTL
     - never unknown once the resets have acted
   * - ``slvt_share``
     - ``slvt_share.py``
     - SLVT cells among the standard cells of a netlist
     - 25%, the specification's
   * - ``utilization``
     - ``utilization.py``
     - cells, taps and macros over the core of a DEF
     - 62%, ``placed_utilization_max`` of ``flow/floorplan.toml``
   * - ``clock_tree``
     - ``clock_tree.py``
     - skew and insertion delay of each clock at SS and FF
     - 5% and 40% of the period
   * - ``port_registers``
     - ``port_registers.py``
     - distance of each port's first or last register from its pin
     - from the port's budget, below
   * - ``sensor``
     - ``sensor.py``
     - the sensor's position, clearance, wiring and supply drop
     - 25 um, 4 um, nothing below M6, 1% of the supply

The limits that are not the specification's or the floorplan's are kept in
``signoff/scripts/limits.toml``. Hit and hop latency have no script of their
own, because the sign-off command judges ``bench_hit_latency_cycles`` and
``bench_hop_latency_cycles`` from the workload run's ``FIGURE`` lines against
the specification's goals.

Scan shift
----------

``scan_flush.py`` traces each chain from ``scan_in[i]`` through buffers,
inverters and the ``SI`` pins of scan flops to ``scan_out[i]``, and counts its
flops and inversions. Every scan flop inverts (``SDFH`` has ``QN`` only), and
so does every inverter on the way. A chain that branches, ends on another
output or is not found fails.

The simulation is a shift netlist built from the netlist under test. It holds
the scan flops and every cell that drives their ``SI``, ``SE`` and clock pins
or a scan output, through the clock gates' ``CLK`` and ``SE`` pins. The flops'
``D`` pins and the clock gates' ``ENA`` pins are tied low, because a flop
whose ``SE`` is high never samples ``D``. A flop whose ``SE`` does not reach
``scan_en`` samples the tied 0 and spoils its chain's pattern. Of the 105,493
cells of the placed netlist 24,081 remain, and Verilator builds and runs them
in about 75 s on four threads, where the whole netlist had not finished
building after 9 minutes. Combinational cells come from the kit's models in
``platforms/asap7/verilog/stdcell``, read where they lie. The kit's flip-flop
tables update at once under Verilator, which would shift a zero-delay chain
through in one edge, so the script leaves out the kit's sequential file and
writes non-blocking models of the same functions for the flip-flops, with a
latch model for the clock gates.

The testbench holds ``scan_en`` at 1 and the resets released, and runs one
phase for each clock of ``flow/floorplan.toml``'s chain list at 10 ns, with
the other clocks stopped. Each phase lasts the longest chain of its clock
plus 128 cycles, and a new random bit enters every chain on every edge. The
bit on ``scan_out[i]`` after edge ``t`` must equal the bit that entered
``scan_in[i]`` at edge ``t - L + 1``, inverted when the chain inverts, for
every edge from ``L - 1`` on, where ``L`` is the chain's length. A chain on
the wrong clock does not shift in its phase and fails.

Control outputs after reset
---------------------------

``xprop_reset_tb.sv`` runs the RTL in the simulator's four-state mode, with
the testbench's SRAM models and the sensor model. Every register and memory
starts unknown. The three clocks run at the periods of the design file, which
the script passes as ``+period_clk_ns``, ``+period_hclk_ns`` and
``+period_sns_clk_ns``. A design file without a positive period for any of
them fails the check, and the testbench stops if a plusarg is missing. The
first edges fall at 0.3, 0.2925 and 0.1855 of each clock's period, so the
phases are unrelated at any set of periods. The testbench keeps time to 1 fs,
because at 1 ps a half period of 0.46875 ns would be rounded and the core clock
would run at 0.938 ns. Every input carries random traffic that is always 0 or
1: commands, record returns, fill beats, ready inputs, through-bus data and
AHB transfers, mostly to mapped registers.

At power-up all three resets are asserted and then released one after
another. After 3 us of traffic each reset is applied alone for eight periods
of its own clock, in mid-traffic, with 3 us between them. The three runs
differ in which reset comes first.

The control outputs are ``cmd_ready``, ``rsp_valid``, ``prb_valid``,
``rec_ready``, ``spl_valid``, ``spl_first``, ``spl_last`` and ``fil_ready``
on ``clk``, and ``ahb_readyout``, ``ahb_resp`` and ``ahb_irq`` on ``hclk``.
Those on ``clk`` are judged at every edge of ``clk`` from the fourth edge
after ``rst_n`` first falls, the AHB outputs at every edge of ``hclk`` from
the fourth edge after ``hresetn`` falls, and ``ahb_irq`` once both have
acted. An unknown value fails the run, and a run in which nothing was judged
fails too. The testbench counts the transfers on each port, which shows that
the run exercised them. Its ``XPROP PASS`` or ``XPROP FAIL`` line names the
three periods, and the script fails a run whose line names other periods than
it passed.

SLVT share and utilization
--------------------------

``slvt_share.py`` counts the standard cells of a netlist by threshold flavour,
without taps, fillers and decaps, and fails above the specification's 25%.

``utilization.py`` adds the LEF areas of the standard cells, taps and macros
of a DEF, without fillers and decaps, and divides by the core, the box of the
placement rows. Its limit of 62% is the placed bound of the floorplan's
targets. The starting utilization of 52% is the floorplan's own target and is
checked on the synthesized netlist by ``flow/check_floorplan.py``.

Clock skew and insertion delay
------------------------------

``clock_tree.py`` reads the clock arrival at every sink from the ``sta.tsv``
of ``timing/func/SS`` and ``timing/func/FF`` in a sign-off run's folder. For
each clock it takes the skew as the latest arrival less the earliest, and the
insertion delay as the latest arrival. Arrivals of 0 everywhere mean ideal
clocks and fail, as does a missing report.

The sinks are the registers. Clock gates and the clock pins of the SRAMs and
the sensor are not sinks. The arrival that sign-off writes for a sink lies
midway between its early and late arrival at that corner, so the early and
late derates of 5% cancel and the figures are those of the tree without
derates. On the layout of ``runs/signoff-first.rst`` the latest sink at SS
arrived at 490.5 ps early and 570.2 ps late, and its figure is 530.4 ps. The
derates are therefore counted once, in the derivation of the bounds below,
and not again in the measure.

The tightest ``clk`` path is the hit pipeline's edge 4 to 5, bucket row to
pointer address, which the plan's review estimated at 0.79 ns at SS. With the 30 ps of setup
uncertainty, 180 ps of the 1.0 ns period remain, and the clock may take half
of it, 90 ps. The derates of 5% each way cost up to 10% of the clock path
that launch and capture do not share, so an insertion delay of 400 ps costs
up to 40 ps, and the skew may take the other 50 ps. As shares of the period,
the bounds are 5% for the skew and 40% for the insertion delay, and the same
shares hold for ``hclk`` and ``sns_clk``.

Port registers
--------------

Every output comes from a register, and every input lands in a register or,
for a ready input, drives one stage of load enables. ``port_registers.py``
follows each signal port of a DEF through combinational cells to the
registers, clock gates and macros behind it, and measures the Manhattan
distance from the pin to each register's centre. The clock and reset pins
and the scan ports are not measured. Ports that reach no register, such as
``ahb_burst`` and the constant bits of ``prb_data``, are listed and not
judged.

The bound comes from the port's budget. The outside takes the budget ``B``
of the specification, and the inside of a path has ``P - B - U``, where ``P``
is the period of the register's clock and ``U`` the setup uncertainty of
30 ps. ``P`` is read from the clock list of the design file given by
``--design``, and ``B`` and ``U`` from the specification's limits. A clock of
the limits without a positive period in the design file fails the check, as
does a register on a clock that has none. The periods used are printed with
the verdict. Of the inside, 200 ps are fixed, which covers the longest of the
port paths without wire at SS:

.. list-table::
   :header-rows: 1

   * - part
     - output (ps)
     - ready input (ps)
   * - port buffer
     - 25
     - 25
   * - register, clock to ``QN`` or setup
     - 100
     - 40
   * - logic stage and a two-level fanout tree
     -
     - 85
   * - port register off the mean clock arrival
     - 30
     - 30
   * - 5% derate, rounded
     - 10
     - 20
   * - total
     - 165
     - 200

The rest is wire. A BUFx6f repeater on M4 at SS (1.09 kOhm, 23 ps intrinsic,
1.12 fF), with the kit's 20.3 Ohm and 0.189 fF per um, gives 0.66 ps per um
at its best spacing of 112 um, and 0.70 ps per um with the late derate. Half
of the wire share is kept for detours and for the buffers that the clock tree
and hold repair add, so the bound is ``0.5 (P - B - U - 200 ps) / 0.70 ps/um``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget (ns)
     - bound at 1.0 ns (um)
     - bound at 0.9375 ns (um)
   * - ``cmd_*``, ``rsp_*``
     - ``clk``
     - 0.45
     - 228.6
     - 183.9
   * - ``prb_*``
     - ``clk``
     - 0.40
     - 264.3
     - 219.6
   * - ``rec_*``, ``spl_*``, ``fil_*``
     - ``clk``
     - 0.50
     - 192.9
     - 148.2
   * - ``tbus_*``
     - ``clk``
     - 0.55
     - 157.1
     - 112.5
   * - ``ahb_*``
     - ``hclk``
     - 1.6
     - 1550.0
     - 1550.0

The two columns are for a core clock of 1.0 and 0.9375 ns, with ``hclk`` at
4.0 ns in both.

Sensor
------

``sensor.py`` finds the one ``thermal_sensor`` instance ``u_sensor`` of a DEF
and makes four checks, with the sizes of ``flow/floorplan.toml``:

- its centre lies within 25 um of the centre of the box around the sixteen
  bank macros, the pool left out;
- no other instance overlaps its outline grown by 4 um;
- on a routed DEF, every metal shape of a signal net on M1 to M5 that
  overlaps its outline is named with its net. The shapes are the net's wires
  at their width (a non-default rule's width where the net has one), its
  patches and the metal of its vias, from the DEF's via definitions or the
  technology LEF. A shape is set apart only when its part over the outline
  lies within a pin shape of the sensor on the same layer, that pin is on the
  same net, and the wire ends (or the via or patch stands) on that pin shape.
  Any other shape fails the check. On a DEF without routing, routing blockages
  on M1 to M5 cover the outline, the pin strip left open on M4;
- the static drop at its ``VDD`` and ``VSS`` pins, from ``ir/VDD.voltage.csv``
  and ``ir/VSS.voltage.csv`` of the sign-off run's folder, is at most 1% of the
  supply. The supply is the worst drop in mV over the worst drop in percent,
  both from that run's ``report.json``. Without these files the check fails
  with "no ir results".

Bad cases
---------

Each script was run once on a bad input, which ``make own-checks-bad``
repeats. The two scripts that follow the core period have a second case each,
which ``make own-checks-period-bad`` runs on design files written by the
Makefile with ``clk`` at 1.0 and at 0.9375 ns. The pass run beside each bad
run must pass, and the bad run must fail with the expected line and name
``clk 0.9375 ns``.

.. list-table::
   :header-rows: 1

   * - script
     - bad input in ``tests/cases``
     - fault
     - result
   * - ``scan_flush.py``
     - ``scan_flush_bad``
     - two chains of three flops; the middle flop of the ``hclk`` chain has
       ``SE`` tied low
     - chain 0 passes, chain 1 fails at shift 3
   * - ``xprop_reset.py``
     - ``xprop_bad/clear_done_reset.patch``
     - the bank and pool units' ``clear_done`` lose their reset
     - ``rec_ready`` unknown from 176.8 ns, in all three runs
   * - ``slvt_share.py``
     - ``slvt_bad``
     - three SLVT cells of four
     - 75.00% SLVT
   * - ``utilization.py``
     - ``layout_bad``
     - two macros in a core of 100 rows
     - 97.4% of the core
   * - ``clock_tree.py``
     - ``layout_bad/signoff``
     - arrivals of 350 and 430 ps at SS
     - 80 ps of skew at SS and FF, 430 ps of insertion at SS
   * - ``port_registers.py``
     - ``layout_bad``
     - the ``rsp_valid`` register in the far corner
     - 370.6 um from the pin, bound 228.6 um
   * - ``sensor.py``
     - ``layout_bad``
     - sensor off the array, a cell in its halo, an M3 wire over it, 1.5%
       drop on ``VDD``
     - all four checks fail
   * - ``sensor.py``
     - ``sensor_wiring_bad``, written by its ``make_case.py``
     - sensor on the array centre with a clear halo and 0.14% drop; the
       ``trim[0]`` wire ends on its pin, the ``code[0]`` wire runs 0.07 um
       past the end of its pin, and other nets cross on M5, land a via
       3 nm over the south edge and leave a patch 10 nm over the west edge
     - wiring alone fails, naming the four nets; ``trim_0`` is set apart

.. list-table::
   :header-rows: 1

   * - script
     - case in ``tests/cases``
     - pass run
     - bad run at 0.9375 ns
   * - ``port_registers.py``
     - ``port_period_bad``, written by its ``make_case.py``: the stage-one
       through-bus register 135.0 um from ``tbus_in[0]``
     - the case at 1.0 ns, bound 157.1 um
     - the case fails, bound 112.5 um
   * - ``xprop_reset.py``
     - ``xprop_bad/clear_done_reset.patch``
     - the RTL without the patch, at 0.9375 ns
     - ``rec_ready`` unknown from 177.0 ns, in all three runs

Results
-------

The scripts ran on the placed layout of ``build/own/pnr`` (run ``own-place``
in ``runs/runs.csv``, 105,473 standard cells, setup WNS +38.5 ps). No sign-off
run with a clock tree or IR results exists yet, so ``OWN_SIGNOFF`` named the
folder that ``make signoff`` will fill, and the two checks that need it
failed for that reason.

.. list-table::
   :header-rows: 1

   * - key
     - result
     - figures
   * - ``scan_flush``
     - pass
     - 40 chains, 21,258 flops (38 of 553 or 554 on ``clk``, 189 on ``hclk``,
       36 on ``sns_clk``), 129 or more bits compared on each
   * - ``xprop_reset``
     - fail
     - ``spl_first`` and ``spl_last`` unknown from power-up for 7,378 of
       12,390 ``clk`` samples, in all three runs; every other control output
       known throughout
   * - ``slvt_share``
     - pass
     - 7.73% SLVT (8,150 of 105,473), 11.73% LVT
   * - ``utilization``
     - pass
     - 55.1% (16,507.6 um2 of cells, 537.9 of taps, 46,268.1 of macros)
   * - ``clock_tree``
     - fail
     - no sign-off timing with a tree; the early run's reports give 0 ps at
       all 20,275 ``clk`` sinks
   * - ``port_registers``
     - fail
     - 321 pairs beyond their bound, table below
   * - ``sensor``
     - fail
     - centre 0.25 um off, no cell within 4 um, blockages on M1 to M5 in
       place; no IR results

``spl_first`` and ``spl_last`` travel with ``spl_data`` in the spill output
register, which has no reset, so they stay unknown until the first spill
image leaves. ``spl_valid`` is low until then.

.. list-table::
   :header-rows: 1

   * - ports
     - pairs
     - worst (um)
     - bound (um)
     - beyond
     - worst register
   * - ``ahb``
     - 813
     - 198.3
     - 1550.0
     - 0
     - ``u_sensor_if.trim_hold[5]``
   * - ``cmd``
     - 360
     - 115.1
     - 228.6
     - 0
     - ``u_ingest.head_valid``
   * - ``fil``
     - 524
     - 217.8
     - 192.9
     - 33
     - ``u_spill.u_fill_in.out_data[126]``
   * - ``prb``
     - 135
     - 230.2
     - 264.3
     - 0
     - ``u_probe.u_output.out_data[30]``
   * - ``rec``
     - 348
     - 335.1
     - 192.9
     - 287
     - ``u_record.head[159]``
   * - ``rsp``
     - 195
     - 319.4
     - 228.6
     - 1
     - ``u_response.skid_valid``
   * - ``spl``
     - 393
     - 155.4
     - 192.9
     - 0
     - ``u_spill.u_spill_out.out_data[118]``
   * - ``tbus``
     - 530
     - 43.8
     - 157.1
     - 0
     - ``u_through.south[133]``

The record port's skid registers and part of the fill input register are
placed in the centre band, up to 335 um from their pins on the east edge, and
the response port's skid valid 319 um from ``rsp_ready`` on the west edge.
Only the command port and the through-bus are held in regions.

Metal-only change
-----------------

Release 1.2's change was judged at commit 682404f, which builds it. The sign-off
command's ``frozen`` check compared the change's final DEF with release 1.1's
and held V4 to M7, the cells, the pins and the outline. The masks below V4
are not held there, so ``make eco-masks`` of that commit compared the two GDS
files with ``runs/gds_layers.py``: the top cell's shapes by XOR on each
layer, and its instances, among which the vias are. It fails if a layer other
than M1 to M4 and V1 to V3 differs, or if an instance of a cell other than a
via does. On a copy of the change's GDS with one M5 rectangle added it
failed with ``layers outside the allowed set differ: 50/0``.
