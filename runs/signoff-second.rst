Second whole sign-off run
=========================

One ``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` on a clean clone
of commit 9d86674, with an empty HOME and a copy of the lock beside the
clone. It synthesized the RTL with the fixes of
``runs/functional-weaknesses.rst``, built the layout with the frozen outline,
the port regions of ``runs/port-registers.rst``, the clock tree of
``runs/clock-tree-closure.rst``, the chain order of ``runs/scan-order.rst``
and the decap fill of ``runs/fill-decap.rst``, ran ``signoff run
signoff/hie.toml -j 8 --record --out build/signoff-full`` on the result and
then the project's own checks on the same layout. The sign-off command
printed SIGNOFF PASS, and every own check passed.

Run time
--------

.. list-table::
   :header-rows: 1

   * - step
     - first whole run (cc895ef)
     - this run (9d86674)
   * - synthesis and layout to GDS
     - about 15 min
     - 11 min 41 s
   * - sign-off command
     - about 4 h 44 min, one tool on the layout at a time
     - 5,141 s (1 h 26 min), eight jobs
   * - own checks
     - a few minutes
     - about 4 min
   * - whole run
     - 17,911 s (4 h 59 min)
     - 5,977 s (1 h 40 min)

The sign-off command sizes each tool's memory from its database of the
layout. With 222,170 fill cells in place of 1,538,907 several tools fitted
side by side. The two timing audits (about 70 minutes each, on one core,
side by side) now set the length of the run.

Rebuild
-------

::

    setup_wns_ps 4.0
    setup_tns_ps 0.0
    hold_wns_ps 7.4
    hold_tns_ps 0.0
    hold_wns_ss_ps 34.9
    gds: 302 cells, black boxes without layout: fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 thermal_sensor

These are the figures of the run ``build/r3`` of ``runs/port-registers.rst``
on the same files with four routing threads, so the flow repeated on eight.
Synthesis gave 87,643 cells (87,623 standard cells), 21,266 of them
registers. The routed layout has 117,113 standard cells without fill and
taps (128,299 on the first run), 56.7% utilization, and 25,488 repair
buffers and inverters, 1,119 of them on shift paths
(``runs/repair_cells.py``; 39,913 and 17,374 on the first run).

Verdict by check
----------------

The table is printed by ``python3 runs/verdict_table.py
build/signoff-full/report.json`` from this run's report.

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
     - PASS
     - 7 of 7
     - 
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
     - PASS
     - 5 of 5
     - 
   * - antenna
     - N/A
     - 0 of 0
     - the kit has no antenna rules
   * - power
     - PASS
     - 5 of 5
     - 
   * - ir
     - PASS
     - 2 of 2
     - 
   * - drc
     - PASS
     - 3 of 3
     - 
   * - lvs
     - PASS
     - 7 of 7
     - 
   * - corners
     - PASS
     - 11 of 11
     - 
   * - parasitics
     - PASS
     - 3 of 3
     - 
   * - slack
     - PASS
     - 36 of 36
     - 
   * - clocks
     - PASS
     - 22 of 22
     - 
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
     - 5 of 5
     - 
   * - faults
     - N/A
     - 0 of 0
     - no [[fault]] is listed for this run
   * - record
     - N/A
     - 0 of 0
     - 19 figures were written to runs/signoff.csv, not compared

Verdict: PASS


Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run
     - this run
   * - setup slack at SS, func
     - +12.1 ps
     - +3.7 ps (``rst_n`` to ``u_core_reset.capture``)
   * - hold slack at FF, func and shift
     - +9.3 ps
     - +8.3 ps (``tbus_in[240]`` to ``u_through.south[240]``)
   * - clock skew (sign-off), clock slew at TT, port skew
     - 123.6 ps, 55.9 ps, 35.2 ps
     - 41.5 ps, 41.6 ps, 18.0 ps
   * - ``clock_tree``: clk skew SS / FF, insertion SS
     - 123.6 / 88.5 ps, 530.4 ps
     - 41.5 / 35.6 ps, 378.7 ps
   * - power at TT on the workload, of it SRAM views, leakage
     - 114.2 mW, 76.3 mW, 3.0 mW
     - 120.0 mW, 76.2 mW, 3.0 mW
   * - static IR drop, VDD and VSS
     - 1.58% (11.1 mV)
     - 1.44% (10.1 mV), 1.39% (9.7 mV)
   * - sensor pins' drop, VDD and VSS
     - 0.51%
     - 0.34% (2.36 mV), 0.51% (3.58 mV)
   * - DRC markers in judged rules, stock markers
     - 0, 194,011
     - 0, 191,972
   * - routing: violations, opens, shorts, wire on M2 to M7
     - 0, 0, 0, 2,139,324 um
     - 0, 0, 0, 2,068,052 um
   * - die, core
     - 117,912 um2, 114,953 um2
     - 117,912 um2 (goal at most 118,000), 114,953 um2
   * - timed endpoints, exceptions
     - 90,374, 13
     - 95,272, 13
   * - coverage, mutants
     - 99.1% lines, 99.0% branches; 100%, 85%
     - 98.6% lines, 98.6% branches; 100%, 85%

The worst setup path at SS is now the core reset input, ``rst_n`` to the
first flop of its synchronizer, which the constraints bound to one period;
the tracker's response selection, the worst path of the first run, is no
longer the worst. Clock power rose from 7.4 to 13.5 mW with the 1,778 copies
of the clock gates and their leaves, and the total by 5.8 mW.

Own checks
----------

::

    scan_flush: PASS, 40 chains with 21260 flops shifted, 128 bits or more compared on each
    xprop_reset: PASS, 3 runs
    slvt_share: PASS, 12.92% SLVT of 117113 cells, limit 25%
    utilization: PASS, 56.7% of the core, limit 62%
    clock_tree: PASS, skew within 5% and insertion delay within 40% of each period
    port_registers: PASS, 3298 port and register pairs within their bounds
    sensor: PASS
    own checks passed

::

    corner clock      sinks   min ps   max ps  skew ps  skew max  max max
    SS     clk        21037    337.2    378.7     41.5      50.0    400.0
    FF     clk        21037    204.6    240.2     35.6      50.0    400.0

The sensor check found 19 signal nets on M4 over the sensor, each only the
wire that ends on the sensor's own pin of its net; its centre lies 1.60 um
from the bank array's centre and no cell is within 4 um of it.

Not run or not judged
---------------------

- ``record`` wrote this run's 19 figures to ``runs/signoff.csv`` and compared
  nothing; the next whole run compares with them. ``frozen``, ``rebuilt``,
  ``levels`` and ``faults`` have nothing configured, and the kit has no
  antenna rules.
- The setup margin at SS is 3.7 ps, on the reset input. It is met, and it
  was not widened.
- This run was not made with ``--release``. The hand-off views were built
  and checked on this run's layout afterwards (``doc/integration.rst``).
