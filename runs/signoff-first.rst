First whole sign-off run
========================

One ``make signoff`` on a clean clone of commit cc895ef, with an empty HOME
and a copy of the lock beside the clone. It rebuilt everything from the
committed files (synthesis, floorplan, grid, scan, placement, clock tree,
repair, routing, fill, final DEF and GDS), ran ``signoff run signoff/hie.toml
-j 4 --record --out build/signoff-full`` on the result and then the project's
own checks on the same layout.

Rebuild
-------

The layout came out the same as the layout of record of ``runs/route-first.rst``
(the same figures to the tenth of a picosecond), so the flow repeats from a
clean checkout:

::

    setup_wns_ps 6.1
    setup_tns_ps 0.0
    hold_wns_ps 10.7
    hold_tns_ps 0.0
    hold_wns_ss_ps 30.3
    gds: 296 cells, black boxes without layout: fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 thermal_sensor

Synthesis gave 86,369 cells, 21,264 of them flops, 59,152 um2 by the
synthesis tool's count, within 7 ps of the clock by its own estimate. The
floorplan generator took 13,480 um2 of standard cells (LEF sizes of the
synthesized netlist) and 46,268.1 um2 of macros and sensor at 52%
utilization:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 369.576 x 311.04 um, 114,953 um2
   * - die
     - 373.896 x 315.36 um, 117,913 um2
   * - width to height (die)
     - 1.186
   * - starting utilization
     - 51.98%
   * - final utilization (cells, taps and macros over the core)
     - 57%
   * - final cells
     - 128,299 standard cells without fill and taps; 1,538,907 fillers, 18,375 taps

Verdict by check
----------------

The table is printed by ``python3 runs/verdict_table.py
build/signoff-full/report.json`` from that run's report; the run took 4 h 59 min
(17,911 s with the rebuild), most of it with one tool at a time, since the
command's memory estimate for a database of 517 MB leaves room for one.

.. list-table::
   :header-rows: 1

   * - check
     - status
     - items passed
     - what failed
   * - lock
     - PASS
     - 2 of 2
     - 
   * - design
     - PASS
     - 14 of 14
     - 
   * - bench
     - PASS
     - 17 of 17
     - 
   * - coverage
     - PASS
     - 3 of 3
     - 
   * - mutants
     - PASS
     - 2 of 2
     - 
   * - gatesim
     - PASS
     - 24 of 24
     - 
   * - size
     - PASS
     - 2 of 2
     - 
   * - equiv
     - PASS
     - 6 of 6
     - 
   * - rtl
     - PASS
     - 7 of 7
     - 
   * - structure
     - FAIL
     - 4 of 6
     - constant_output: 20 constant outputs not listed under [[allow]] what = "constant_output": prb_data[44], prb_data[45], prb_data[46], prb_data[47], prb_data[48] and 15 more; unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": ahb_burst[0], ahb_burst[1], ahb_burst[2], ahb...
   * - crossings
     - PASS
     - 7 of 7
     - 
   * - frozen
     - N/A
     - 0 of 0
     - the configuration freezes nothing
   * - placement
     - PASS
     - 4 of 4
     - 
   * - macros
     - PASS
     - 19 of 19
     - 
   * - grid
     - PASS
     - 7 of 7
     - 
   * - routing
     - FAIL
     - 5 of 6
     - pending/\*: nothing fails under the pending row hie:routing: remove the row
   * - antenna
     - FAIL
     - 0 of 1
     - pending/\*: nothing fails under the pending row hie:antenna: remove the row
   * - power
     - FAIL
     - 5 of 6
     - pending/\*: nothing fails under the pending row hie:power: remove the row
   * - ir
     - FAIL
     - 2 of 3
     - pending/\*: nothing fails under the pending row hie:ir: remove the row
   * - drc
     - FAIL
     - 3 of 4
     - pending/\*: nothing fails under the pending row hie:drc: remove the row
   * - lvs
     - FAIL
     - 7 of 8
     - pending/\*: nothing fails under the pending row hie:lvs: remove the row
   * - corners
     - PASS
     - 11 of 11
     - 
   * - parasitics
     - FAIL
     - 3 of 4
     - pending/\*: nothing fails under the pending row hie:parasitics: remove the row
   * - slack
     - PASS
     - 36 of 36
     - 
   * - clocks
     - FAIL
     - 22 of 23
     - pending/\*: nothing fails under the pending row hie:clocks: remove the row
   * - electrical
     - PASS
     - 13 of 13
     - 
   * - sdc
     - PASS
     - 22 of 22
     - 
   * - constrained
     - PASS
     - 19 of 19
     - 
   * - exceptions
     - PASS
     - 3 of 3
     - 
   * - rebuilt
     - N/A
     - 0 of 0
     - no [[rebuilt]] view is listed
   * - levels
     - N/A
     - 0 of 0
     - no macro is a hardened block with a gds and no netlist
   * - goals
     - PASS
     - 4 of 4
     - 
   * - faults
     - N/A
     - 0 of 0
     - no [[fault]] is listed for this run
   * - record
     - N/A
     - 0 of 0
     - 19 figures were written to runs/signoff.csv, not compared

Verdict: FAIL


Notes
-----

- Nine checks failed. Seven of them (antenna, power, ir, drc, lvs,
  parasitics, clocks) passed every item of their own and failed only because
  ``signoff/pending`` still held a row for them; those rows are removed.
- ``structure`` failed on 20 constant outputs (``prb_data[63:44]``, reserved
  and driven 0) and 8 unread inputs (``ahb_burst``, ``ahb_prot``,
  ``ahb_trans[0]``, which the interface ignores). Commit c9ca472 lists them
  under ``[[allow]]`` with their reasons, and ``signoff run --only structure``
  on the same final netlist then passed, 7 of 7 items.
- ``routing`` passed every item: 0 violations, 0 opens, 0 shorts, no net above
  M7, 2,139,324 um of wire on M2 to M7 and none on M1. The 515 markers of
  ``runs/route-first.rst`` were the raw strip reports of a run stopped before
  its verdict; that record now says so.
- Timing, every mode at every corner: setup +12.1 ps (func, SS), hold +9.3 ps
  (func and shift, FF); 90,374 endpoints timed, 13 exceptions over 390
  endpoints. Clock skew 123.6 ps, port skew 35.2 ps, clock slew 55.9 ps at
  typical (ASAP7 limit 60).
- Power 114.2 mW on the workload window of 6,009 ns (76.3 mW of it the SRAM
  views), leakage 3.0 mW; static drop 1.58% (11.1 mV, limit 2%).
- DRC: no marker in a rule that stock blocks keep; 194,011 markers in 15 rules
  that stock blocks break too, on 244 of the die's 1,216 windows.
- ``record``: 19 figures written to ``runs/signoff.csv``; nothing to compare
  with on a first record.

The project's own checks on the same layout, run by the same target:

::

    scan_flush: PASS, 40 chains with 21258 flops shifted, 128 bits or more compared on each
    xprop_reset: PASS, 3 runs
    slvt_share: PASS, 12.87% SLVT of 128299 cells, limit 25%
    utilization: PASS, 57.0% of the core, limit 62%
    clock_tree: clk skew 123.6 ps at SS, from g_bank[6].u_bank.pointer[21]$_DFFE_PP_/CLK to u_tracker.g_entry[3].expected_q[26]$_DFF_P_/CLK
    clock_tree: clk insertion delay 530.4 ps at SS, at u_tracker.g_entry[3].expected_q[26]$_DFF_P_/CLK
    clock_tree: clk skew 88.5 ps at FF, from g_bank[6].u_bank.pointer[21]$_DFFE_PP_/CLK to u_tracker.g_entry[3].expected_q[26]$_DFF_P_/CLK
    clock_tree: FAIL, 3 misses in build/signoff-full
    port_registers: FAIL, 263 port and register pairs beyond their bound, 0 ports not measurable
    drop on VDD at u_sensor: 2.31 mV, 0.330% of 0.700 V
    drop on VSS at u_sensor: 3.56 mV, 0.508% of 0.700 V
    PASS position: centre 1.60 um from the centre of 16 bank macros, limit 25.0 um
    PASS clearance: 0 cells within 4.0 um
    FAIL wiring: 19 signal wires below M6 over the sensor, such as _021265_ on M4
    PASS ir_drop: worst 3.56 mV, limit 1% of the supply

The clock skew limit of 50 ps and insertion limit of 400 ps of ``clock_tree``
are missed at SS (123.6 and 530.4 ps) and the skew at FF (88.5 ps). The worst
port-register pair is ``fil_valid`` against ``u_spill.u_fill_in.out_data[91]``,
299.4 um from the pin against a bound of 192.9 um. The sensor's wiring miss
names ``_021265_``, the net of the sensor's own ``code[0]`` pin; 19 nets join
the sensor's signal pins, whose M4 shapes lie 0.3 um inside its west edge, and
the script does not set a pin's own wire apart from one that crosses. Whether
each of the 19 wires is such a pin wire was not checked one by one.

