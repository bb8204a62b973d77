Release 1.0 run
===============

Release 1.0 is commit 17b19f6. The run was made on a clean clone of it, with
an empty HOME and a copy of the lock beside the clone:

::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_RELEASE=--release
    make -j9 views
    make -j6 views-check
    make -j4 views-check-bad

The first command synthesized the RTL, built the layout to GDS, ran
``signoff run signoff/hie.toml -j 8 --release --out build/signoff-full`` on
it and then the project's own checks on the same layout. The sign-off command
printed SIGNOFF PASS under the release bars, with nothing open and
``signoff/pending`` empty. Every own check passed, every view check passed,
and each view check rejected its bad copy. ``make ci`` passed on a clean
clone of the same commit (8 of 8), run beside the layout stage.

Run time
--------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis and layout to GDS
     - 10 min 9 s
   * - sign-off command
     - 5,740 s (1 h 35 min 40 s), eight jobs
   * - own checks
     - about 2 min
   * - ``make signoff`` in all
     - 6,468 s (1 h 47 min 48 s)
   * - ``make views``
     - 567 s
   * - ``make views-check``
     - 322 s

Rebuild
-------

::

    setup_wns_ps 4.0
    setup_tns_ps 0.0
    hold_wns_ps 7.4
    hold_tns_ps 0.0
    hold_wns_ss_ps 34.9
    gds: 302 cells, black boxes without layout: fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 thermal_sensor

The commits since the second whole run (9d86674) change only the views,
their checks, run records and documents, so the layout is the same: the final
DEF and netlist equal those of ``runs/signoff-second.rst`` byte for byte. The
``record`` check compared this run's 21 figures with ``runs/signoff.csv`` and
passed.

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
     - PASS
     - 21 of 21
     - 

Verdict: PASS

The report's ``release`` field is true and its ``not_run`` list is empty. The
last line of the command was::

    SIGNOFF PASS hie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - setup slack, func at SS, TT and FF
     - +3.65, +168.88, +241.84 ps
   * - setup slack, shift at SS, TT and FF
     - +7,537.61, +7,680.09, +7,700.70 ps
   * - hold slack, both modes at SS, TT and FF
     - +35.04, +17.70, +8.31 ps
   * - clock skew, clock slew at TT, port skew
     - 41.5 ps, 41.6 ps, 18.0 ps
   * - power at TT on the workload, of it SRAM views, clock, leakage
     - 120.0 mW, 76.2 mW, 13.5 mW, 3.0 mW
   * - static IR drop on VDD
     - 1.44% (10.1 mV)
   * - DRC markers in judged rules, stock markers
     - 0, 191,972
   * - routing: violations, wire on M2 to M7
     - 0, 2,068,052 um
   * - die, core, utilization
     - 117,912 um2, 114,953 um2, 56.7%
   * - cells synthesized, placed
     - 87,623 standard cells (87,643 with macros), 117,113
   * - coverage, mutants
     - 98.6% lines, 98.6% branches; 100%, 85% in control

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

The clock tree check gave clk skew 41.5 ps at SS and 35.6 ps at FF and an
insertion of 378.7 ps at SS. The sensor check gave 1.60 um from the bank
array's centre, no cell within 4 um, 19 signal nets over the sensor below M6,
each the wire of the sensor's own pin, and drops of 2.36 mV (0.34%) on VDD and
3.58 mV (0.51%) on VSS at its pins.

View checks
-----------

``make views`` wrote 21 views and ``manifest.json`` (commit 17b19f6, tree
clean). ``make views-check``:

::

    manifest: 21 views from commit 17b19f6aca6ef88645a62c01ab2ee6c15424c5c3
    gds: top hie, 302 cells, drawn outline (0.000, 0.000) (373.896, 315.360) um, die (0.000, 0.000) (373.896, 315.360) um
    gds: empty cells fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 thermal_sensor
    lef: west  cmd_data[0]: DEF M4 (0.000, 180.624) (0.500, 180.648), abstract M4 (0.000, 180.624) (0.500, 180.648): same
    lef: south clk: DEF M5 (186.912, 0.000) (186.936, 0.500), abstract M5 (186.912, 0.000) (186.936, 0.500): same
    lef: east  fil_data[0]: DEF M4 (373.396, 32.064) (373.896, 32.088), abstract M4 (373.396, 32.064) (373.896, 32.088): same
    lef: north ahb_addr[0]: DEF M5 (175.200, 314.860) (175.224, 315.360), abstract M5 (175.200, 314.860) (175.224, 315.360): same
    sdc plain: pass
    sdc func SS setup: 3.65 ps read back, 3.65 ps at sign-off, -0.00 ps
    sdc func TT hold: 17.70 ps read back, 17.70 ps at sign-off, +0.00 ps
    sdc shift TT hold: 17.70 ps read back, 17.70 ps at sign-off, +0.00 ps
    sdc slack: pass
    liberty ss: largest setup difference -17.7 ps (model minus flat), at cmd_data[107]
    liberty ss: largest hold difference -23.0 ps (model minus flat), at cmd_data[107]
    liberty tt: largest hold difference -12.1 ps (model minus flat), at ahb_addr[3]
    liberty ff: largest hold difference -9.0 ps (model minus flat), at ahb_addr[5]
    view checks passed

Every read-back figure of the plain SDC, setup and hold in both modes at SS,
TT and FF, came out within 0.005 ps of sign-off's, with no endpoint left
untimed. The models are compared on 2,852 port checks at each corner. All
figures are in the tables of ``doc/integration.rst``.

``make views-check-bad`` ran each check on its bad copy, and each failed with
the expected line:

::

    manifest: hie.lef is not the file that the manifest lists
    gds: fakeram7_2048x39 is placed 8 times in the GDS and 9 in the DEF
    lef: M6 carries wires of the block but the abstract does not obstruct it over the die
    sdc plain: tests/cases/views_bad/helper.sdc:5: 'expr' is not plain SDC
    sdc slack: func SS setup is -10.00 ps off the sign-off figure, with 0 endpoints untimed
    liberty ss: ahb_rdata[10] hold: model 120.0 ps, flat 346.9 ps, -226.9 ps

Not run or not judged
---------------------

- ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing configured,
  and the kit has no antenna rules, so these checks had nothing to judge.
- The DRC deck ran on 244 of the die's 1,216 windows, as the command draws
  them, and did not judge 191,972 markers in 15 rules that stock blocks break
  too.
- The looping-chain test runs in its own fault build (``make bench-fault``,
  in CI), outside the sign-off bench, so mutants and coverage do not reach
  the hop limit.
- The wrapper check leaves the three reset inputs out, because the models do
  not carry their bound of one period.
- The models' pessimism of up to 23.0 ps at SS comes from the timer that
  writes them (``runs/views-readback.rst``), and its cause inside that timer
  was not traced.
