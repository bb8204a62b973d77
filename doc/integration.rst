Integration of hie
==================

``hie`` is handed over as one flat hard block in ASAP7: a die of standard
cells with 19 SRAM macros and the thermal sensor ``u_sensor``, clocked at up
to 1,066.7 MHz (0.9375 ns) on ``clk`` from release 1.3 and at 1.0 GHz before. This note gives what a parent design needs to place,
supply, route and time it. The port protocols are specified in
``interface.rst`` and the sensor in ``sensor.rst``.

The tables of measured figures are written into ``integration_tables.rst``
by ``doc/integration_tables.py``, from the final DEF, the sign-off report, the
project's own checks and the view checks of one layout. The figures here come
from the layout of release 1.3, the release run on a clean clone of 68ca7a3
(``runs/release-1.3.rst``). Releases 1.1, 1.2 and 1.3 keep release 1.0's die,
pins and port budgets, so each replaces the one before in a parent without
other changes. Figures of earlier releases are in their run records.

Views
-----

``make views`` builds every view from the final layout into
``build/pnr/views`` and writes ``manifest.json`` beside them, with the commit
and the state of the work tree, the size and SHA-256 of each file, and the
cells that the GDS leaves empty. ``make views-check`` checks them, and
``make views-check-bad`` shows that each check rejects a bad input.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``hie.gds``
     - layout of the block, with the SRAMs and the sensor as empty cells
   * - ``hie.lef``
     - abstract: outline, every pin at its placed position and layer, supply
       pins, and obstructions over every layer that the block uses
   * - ``hie_ss.lib``, ``hie_tt.lib``, ``hie_ff.lib``
     - timing models of the functional mode, one corner each
   * - ``hie.v``
     - final netlist without fill and tap cells, for timing and simulation
   * - ``hie_physical.v``
     - final netlist with fill, taps and supply connections, for LVS
   * - ``hie_ss.spef``, ``hie_tt.spef``, ``hie_ff.spef``
     - extracted parasitics of ``hie.v``
   * - ``hie_func_ss.sdc`` to ``hie_shift_ff.sdc``
     - constraints of each mode at each corner, as plain SDC
   * - ``sensor/``
     - the sensor's LEF, Liberty at SS, TT and FF and stub, as committed

The sensor's Liberty gives ``code`` two arcs from ``clk``, 2,000 ps for the
latest change and 0 ps for the earliest, as the two values of its cell mode
``code_change``. A timer uses both while no mode is set, so a parent must not
set that mode, or one of the two checks at the code registers goes untimed.

Each timing model is written in a session that loads only its own corner's
libraries. With several corners loaded, a fast model takes slow
clock-to-output delays and hides hold misses at the parent. The models are
written from the committed constraints without ``set_driving_cell``, because
the model would otherwise count the port's driving cell into every arc. The
clock pins then have no driver and no transition of their own in that
session, and each arc is tabled against the clock transition that the parent
gives.

A model's setup and hold arcs hold the paths inside the block with the
block's derates, but its clock-to-output arcs carry none. The parent must
therefore apply the block's cell derates (0.95 early, 1.05 late) to the model
cell too, or every output is optimistic by 5% of its delay, about 40 ps at SS.

The kit has one set of extraction rules, so the three SPEF files are one
extraction, the same one that sign-off times. The SDC files are the committed
constraints as the timer reads them on the final layout, written out with
every port budget as a number. Clock and net names are the final netlist's,
and times are in ps and capacitances in fF, the kit's Liberty units.

Each port budget counts from the register whose clock arrival lies nearest
the mean of its clock, and many registers lie within a few femtoseconds of
that mean. The SDC files are therefore written by the open timer from the
final DEF, with the libraries in sign-off's order, as sign-off reads the
layout, so that every budget takes the same register as at sign-off. Written
by the layout tool from its own database, the budgets had taken other
registers at every corner, and the SDC read back up to 1.4 ps off sign-off's
slack. In the shift mode the ``scan_en`` constant is applied after the
budgets, because the timer would otherwise stop the clock at every clock
gate and count the budgets from the ungated registers alone.

Reset pins
~~~~~~~~~~

Each reset pin is bounded by one period of its clock from the clock edge to
its synchronizer's first flop, with the clock latency left out at both ends
and no hold check. A Liberty model cannot hold that exception. The model
session therefore times the first flop of each synchronizer
(``u_core_reset.capture``, ``u_ahb_reset.capture`` and
``u_sensor_reset.capture``) on an ideal clock of zero latency. The setup arc
from the reset pin is then the path to that flop plus its setup time, with no
credit from the block's clock tree, and the pin has no hold arc. The parent
applies the bound to the block's pins as the plain SDC sets it:

::

    set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
    set_max_delay 4000 -ignore_clock_latency -from [get_ports hresetn]
    set_max_delay 20000 -ignore_clock_latency -from [get_ports sns_rst_n]
    set_false_path -hold -from [get_ports {rst_n hresetn sns_rst_n}]

The values are the clocks' periods, and ``clk`` has 1000 ps in release 1.2
and 937.5 ps in release 1.3. A parent that times a reset pin as an ordinary
input of its clock instead counts its own clock latency at the block's pin
and the setup uncertainty into the check. On release 1.1's layout at 1.0 ns,
``rst_n`` then read 23.5 ps less slack at SS than under the bound.

Model accuracy
~~~~~~~~~~~~~~

The layout tool's timer writes the models, and by default it times two
inputs of a gate that carry the same net as switching together. In the final
netlist 18,756 cells have such inputs, most of them ``AO332x1``, ``OA332x1``
and ``AO32x1``. Sign-off's timer takes each input alone, which at SS made one
``AO32x1`` arc 24.8 ps slower than the layout tool had it. The model session
therefore times each input alone too.

Each model is checked against flat timing at every port, the reset pins
included, and must give each port's setup and hold slack within 5 ps of it
either way. On the layout of release 1.3 at 0.9375 ns, the largest
differences (model minus flat) were these:

.. list-table::
   :header-rows: 1

   * - corner
     - port checks
     - setup
     - hold
   * - SS
     - 2,855
     - -2.9 ps (``rec_data[3]``)
     - +2.7 ps (``tbus_in[167]``)
   * - TT
     - 2,855
     - -3.4 ps (``rec_data[3]``)
     - +2.9 ps (``fil_data[75]``)
   * - FF
     - 2,855
     - -3.3 ps (``rec_data[3]``)
     - +2.9 ps (``tbus_in[167]``)

The reset pins read 0.2 ps less setup slack through the SS model than in
flat timing.

What remains is each pin's own wire. The model holds it as a lumped pin
capacitance, which the parent's driver sees without the wire's resistance,
so a path from a pin with a long wire to its input buffer reads a few
picoseconds longer through the model than in flat timing.

Outline and pins
----------------

Signal pins lie on the die edge, on M4 on the west and east edges, on M5 on
the south and north edges, and on M7 for the through-bus. The commands and
responses face west, the probe, record, spill and fill streams east, the AHB
slave north, and the clocks, scan and through-bus input south.

.. include:: integration_tables.rst
   :start-after: .. table: outline
   :end-before: .. table: pins

.. include:: integration_tables.rst
   :start-after: .. table: pins
   :end-before: .. table: supply

Clocks and resets
-----------------

``clk`` (0.9375 ns, 1.0 ns before release 1.3), ``hclk`` (4.0 ns) and
``sns_clk`` (20.0 ns) are asynchronous to each other, and ``clk`` must be
faster than ``hclk`` (``interface.rst``, Clocks and resets). Every crossing inside the block passes a two-flop synchronizer
or holds its data stable while a synchronized level is seen, so the parent
may drive the three clocks from unrelated sources. Inside the block, each
crossing is bounded by one period of the capturing clock with
``set_max_delay -ignore_clock_latency`` and has no hold check.

Each clock has its own tree from its pin. The table gives the clock arrival at
the registers, as the mean that the port budgets count from and as the range
over all registers. A parent that balances its tree against the block takes
the mean of each corner as the insertion delay at the block's clock pin. The
timing models carry the tree inside their arcs, so a parent timed with them
needs no latency of its own for the block. The reset pins are the exception,
because their bound leaves the latency out at both ends (see Reset pins).

.. include:: integration_tables.rst
   :start-after: .. table: clocks
   :end-before: .. table: slack

The SRAM clock pins hang on the register tree, each behind its own gate.
The spread of ``clk`` at the registers is 43.9 ps at SS and 31.4 ps at FF,
within the 46.9 ps (5% of the period) that the project set itself, and the
latest register sees 335.0 ps at SS, against 375 ps (40%).

``rst_n``, ``hresetn`` and ``sns_rst_n`` are active low, one for each clock.
Each is sampled by a two-flop synchronizer inside the block, for assertion as
well as release, so the parent may drive it from any domain. Its only timing
is a bound of one period of its clock from the clock edge to the
synchronizer's first flop, with the clock latency left out at both ends. It
has no hold check, because that flop resolves a change at any time. A reset of one domain alone is
allowed, and ``interface.rst`` states its effects.

Port budgets
------------

Each port budget counts from the mean clock arrival at the block's registers.
An input budget is the share of the cycle that the parent uses from its
launching register to the block's pin, and an output budget the share that it
uses from the pin to its capturing register. Every minimum delay is 0, so the
parent must not change an input earlier than the clock edge at the block's
registers. Drivers are ``BUFx2_ASAP7_75t_R`` and loads 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 40 15 12 13

   * - interface
     - ports
     - clock
     - budget (ps)
     - edge
   * - commands
     - ``cmd_*``, ``rsp_*``
     - ``clk``
     - 450
     - west
   * - probe requests
     - ``prb_*``
     - ``clk``
     - 400
     - east
   * - record return
     - ``rec_*``
     - ``clk``
     - 500
     - east
   * - spill and fill
     - ``spl_*``, ``fil_*``
     - ``clk``
     - 500
     - east
   * - through-bus
     - ``tbus_in``, ``tbus_out``
     - ``clk``
     - 550
     - south, north
   * - AHB-Lite
     - ``ahb_*``
     - ``hclk``
     - 1600
     - north
   * - resets
     - ``rst_n``, ``hresetn``, ``sns_rst_n``
     - own clock
     - 400
     - south, north
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - chain's clock
     - 400
     - south

In the plain SDC each budget names its reference register with
``-reference_pin``: the register whose clock arrival at that corner is nearest
the mean. The timer counts a maximum delay from that register's late clock
arrival and a minimum delay from its early one. A parent whose timer takes no
reference pin adds that arrival to an input delay and subtracts it from an
output delay.

.. include:: integration_tables.rst
   :start-after: .. table: references
   :end-before: .. table: views

Every output comes straight from a flop, and every valid and data input lands
in a flop pair. A ready input drives only the load enables of its output
register and of that register's skid register in the same cycle.

Timing
------

Sign-off times the flat layout in both modes at SS, TT and FF, each corner
with its own libraries and the same extraction.

.. include:: integration_tables.rst
   :start-after: .. table: slack
   :end-before: .. table: power

The view checks time the hand-off views against the same layout. The plain
SDC is read back with ``hie.v`` and the SPEF in the timer alone, and must give
sign-off's worst setup and hold slack of each mode and corner within 1 ps. A
wrapper that holds the block as one cell of its model is timed with each
port's delay counted from the clock port, with the block's derates and with
the reset pins' bound from the plain SDC, against the flat timing of that
port, and must agree within 5 ps. A negative difference means that the model
is the more pessimistic.

In the shift mode OpenSTA, the timer alone, stops the clock at every clock
gate whose test enable is held at 1, which leaves the registers behind the
gates untimed. Sign-off times them. To read the shift constraints back, the
check therefore holds the SE pins of the scan flops at 1 in place of the
``scan_en`` port, and a parent that times the shift mode in OpenSTA must do
the same.

.. include:: integration_tables.rst
   :start-after: .. table: views
   :end-before: .. table: end

Power
-----

``VDD`` and ``VSS`` are vertical M9 straps over the full height of the core,
alternating and 1.6 um wide. They are the block's supply pins, and the
parent's grid joins them from above or continues them. Inside the block the
grid has M1 and M2 follow-pins, straps on M5, M6, M7 and M8, and the M9
straps. The SRAMs' M4 supply stripes meet the M5 straps and the sensor's M5
stripes meet the M6 straps.

.. include:: integration_tables.rst
   :start-after: .. table: supply
   :end-before: .. table: clocks

Power is taken at TT with the switching of the sign-off workload, and the
static drop with that power and the M9 straps held at the supply. In a
hierarchy the drops of the levels add, and the limit of 2% of the supply on
each rail is shared between them. The parent's own drop to the block's M9
straps must therefore stay within 2% less the block's drop in the table. The
sensor's pins have a limit of 1% of their own, which ``sensor.rst`` covers.

.. include:: integration_tables.rst
   :start-after: .. table: power
   :end-before: .. table: chains

Routing over the block
----------------------

Signals use M1 to M7 inside the block and the grid takes M8 and M9 over the
whole die. The abstract therefore obstructs every layer from M1 to M9 over the
full outline, and a parent routes around the block, not over it. The sensor's
keep-out, a routing blockage on M1 to M5 over its outline and a placement halo
of 4 um, lies inside the block and is held by that obstruction. Nothing of the
parent may be added over the sensor.

Scan
----

Scan has 40 chains with their own ``scan_in`` and ``scan_out`` bits on the
south edge and one ``scan_en``. Each chain stays in one clock domain, and the
reset synchronizers are not scanned. In the shift mode all three clocks run
at 10 ns and ``scan_en`` is held at 1. In the functional mode the parent
must hold ``scan_en`` at 0, as the functional constraints and the timing
models assume.

.. include:: integration_tables.rst
   :start-after: .. table: chains
   :end-before: .. table: references

Through-bus
-----------

``tbus_in[264:0]`` enters on the south edge and ``tbus_out[264:0]`` leaves on
the north edge, on M7 over the east banks, both ends of a bit on one vertical
line. Two ``clk`` flop stages lie between them, the first in the south strip
under the input pins and the second in the north strip under the output
pins, with no enable and no reset. ``tbus_out`` equals ``tbus_in`` delayed by
exactly two ``clk`` edges. The parent sees a registered boundary at each end,
with a budget of 550 ps on each side.

What the GDS leaves out
-----------------------

The SRAMs and the sensor have no layout in this project. The GDS keeps each
of their masters as an empty cell of the same name, placed where the DEF
places it, and integration replaces those cells with their layouts.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - cell
     - count
     - instances
   * - ``fakeram_256x128``
     - 9
     - ``g_bank[0..7].u_bank.u_bucket.u_macro``, ``u_pool.u_bucket.u_macro``
   * - ``fakeram7_2048x39``
     - 9
     - ``g_bank[0..7].u_bank.u_pointer.u_macro``, ``u_pool.u_pointer.u_macro``
   * - ``fakeram7_256x256``
     - 1
     - ``u_key_buffer.u_ram.u_macro``
   * - ``thermal_sensor``
     - 1
     - ``u_sensor``

The GDS has no metal fill for the kit's density rules. The SRAM views are
typical only, so their timing carries a derate of 10% each way, and the
sensor's hold, capacitance and transition figures are estimates
(``sensor.rst``).

Spare cells
-----------

The block holds 1,000 spare cells for metal-only changes, spread over the
core in proportion to its logic. Every spare is named
``spare_<kind>_<n>``, with ``n`` counted from 0 within each kind, and all are
RVT.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 130
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 110
   * - ``and2``
     - ``AND2x2_ASAP7_75t_R``
     - 80
   * - ``or2``
     - ``OR2x2_ASAP7_75t_R``
     - 70
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 50
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - 80
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - 80
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 60
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - 50
   * - ``mux2``
     - ``AO22x1_ASAP7_75t_R``
     - 60
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 110
   * - ``buf``
     - ``BUFx4_ASAP7_75t_R``
     - 80
   * - ``dff``
     - ``DFFHQNx1_ASAP7_75t_R``
     - 40

The kit has no two-input mux cell, so a ``mux2`` spare is an ``AO22x1`` that
needs a spare inverter on its select. The inputs of each gate are tied low to
the ``TIELOx1`` of its tile, ``spare_tielo_<column>_<row>`` on the net
``spare_tie_<column>_<row>``, and the outputs are unconnected. A change
disconnects the inputs that it uses from the tie net. The spare flops have D
tied low and CLK on the clock tree of ``clk``, so they are timed as registers
without a load. The spares count in the placed cells and the cell area, and
the gates, tie cells and tie nets are dont_touch.

Release 1.3 uses none of them. Release 1.2 used six for its metal change on
release 1.1's layout (``runs/eco-1.2.rst``).

In the layout tool, this lists every spare with its cell and location::

    foreach inst [[ord::get_db_block] getInsts] { if {[regexp {^spare_[a-z0-9]+_[0-9]+$} [$inst getName]]} { puts "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]" } }

In the final netlist, ``grep -E -o '\bspare_[a-z0-9]+_[0-9]+\b' hie.v | sort -u``
gives the same names.

Release 1.3 against release 1.2
-------------------------------

Release 1.3 is a new layout on the same die, rows and pins: sign-off's
``frozen`` check holds its pins, their order and the outline to release 1.1's
final DEF, which release 1.2 kept. The supply pins are the same. A parent that
runs ``clk`` at 1.0 GHz takes it unchanged, and one that runs it at up to
1,066.7 MHz uses its plain SDC at 0.9375 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - release 1.3 against release 1.2
   * - function
     - the same registers, commands and outcomes. Four faults at the ports
       are mended (``runs/port-faults.rst``): an AHB transfer that starts in
       the last edges of an ``hresetn`` reset is served with wait states, a
       core register write answered ERROR around a core reset has no effect,
       no probe id is in flight twice, and a relocate's probe comes 8 cycles
       after its last key beat, its response after its address beat
   * - pins
     - the same names, shapes, layers, edges and order
   * - clocks
     - ``clk`` up to 1,066.7 MHz, and faster than ``hclk``; ``hclk`` and
       ``sns_clk`` unchanged, port budgets unchanged in nanoseconds
   * - timing models
     - written from the constraints without ``set_driving_cell``, with each
       gate input timed alone, and with the reset pins' bound of one period
       (see Reset pins); within 5 ps of flat timing at every port
   * - sensor views
     - ``code`` has a second arc of 0 ps for its earliest change
   * - GDS, netlist, SPEF
     - a new layout: every cell, wire and mask differs
   * - spare cells
     - 1,000, none used

Open items
----------

- The GDS has no metal fill for the density rules, and the sensor's hold,
  capacitance and transition figures are estimates.
- The earliest change of the sensor's ``code`` is taken as 0 ns, because no
  figure gives it. A minimum from the sensor's designers would give the code
  registers' hold check margin back.
