Release 1.1 run
===============

Release 1.1 is commit de2256b. The run was made on a clean clone of it, with
an empty HOME and a copy of the lock beside the clone:

::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_RELEASE=--release
    make -j9 views
    make -j6 views-check
    make -j4 views-check-bad

The first command synthesized the RTL, built the layout to GDS, ran
``signoff run signoff/hie.toml -j 8 --release --out build/signoff-full`` on
it and then the project's own checks on the same layout. The sign-off
command printed SIGNOFF PASS under the release bars, with nothing open and
``signoff/pending`` empty, and every goal of the project's own in
``signoff/hie.toml`` was met. Every own check passed, every view check
passed, and each view check rejected its bad copy.
``make ci`` passed on a clean clone of the same commit (8 of 8), run beside
the layout stage.

Run time
--------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis and layout to GDS
     - 8 min 18 s
   * - sign-off command
     - 4,832 s (1 h 20 min 32 s), eight jobs
   * - ``make signoff`` in all
     - 5,477 s (1 h 31 min 17 s)
   * - ``make views``
     - 522 s
   * - ``make views-check``
     - 256 s

Rebuild
-------

::

    setup_wns_ps 46.5
    setup_tns_ps 0.0
    hold_wns_ps 12.8
    hold_tns_ps 0.0
    hold_wns_ss_ps 19.5
    gds: 319 cells, black boxes without layout: fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 thermal_sensor

The final DEF and netlist equal, byte for byte (same SHA-256), those of the
layout on which the figures were recorded (``signoff run --only ... --record`` with the same
code, ``runs/recovery-trials.rst``), so the ``record`` check compared this
run's figures with ``runs/signoff.csv`` as written from that layout.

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
     - 3 of 3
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
     - 11 of 11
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

Verdict: PASS

The report's ``release`` field is true and its ``not_run`` list is empty. The
last line of the command was::

    SIGNOFF PASS hie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``goals`` check held the figures below to the recovery goals, and the
``record`` check compared 21 figures with ``runs/signoff.csv`` and passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - goal
   * - standard cells synthesized
     - 87,623
     - 79,064
     -
   * - ``placed_cells`` (fill, decap and taps aside)
     - 117,113
     - 99,377, spares in
     - at most 101,000
   * - ``cell_area_um2``
     - 18,418.6
     - 16,603.5
     - at most 17,000
   * - clock gates
     - 2,545
     - 2,251
     -
   * - clock tree buffers
     - 2,397
     - 578
     -
   * - hold cells
     - 3,714
     - 2,702
     -
   * - ``power_mw`` at TT on the workload
     - 120.0
     - 58.8
     - at most 114.0
   * - ``clock_power_mw``
     - 13.5
     - 9.52
     - at most 10.0
   * - ``macro_power_mw``
     - 76.2
     - 28.7
     -
   * - ``sequential_power_mw``
     - 15.9
     - 7.6
     -
   * - ``combinational_power_mw``
     - 14.4
     - 13.0
     -
   * - ``leakage_power_mw``
     - 3.0
     - 3.1
     -
   * - workload energy
     - 721.2 nJ
     - 353.3 nJ
     -
   * - setup slack at SS (func)
     - +3.65 ps
     - +52.2 ps
     - at least +3.6 ps
   * - hold slack at FF
     - +8.31 ps
     - +12.3 ps
     - at least +8.3 ps
   * - setup slack at SS (shift, 100 MHz)
     - +7,537.6 ps
     - +7,451.9 ps
     -
   * - clock skew at SS and FF, insertion at SS (own check)
     - 41.5, 35.6, 378.7 ps
     - 38.4, 36.0, 323.4 ps
     -
   * - static IR drop, VDD and VSS
     - 1.44%, 1.39%
     - 1.25% (8.74 mV), 1.36% (9.52 mV)
     -
   * - drop at the sensor pins, VDD and VSS
     - 0.34%, 0.51%
     - 0.339% (2.37 mV), 0.514% (3.60 mV)
     -
   * - SLVT share
     - 12.92%
     - 17.49%
     -
   * - routed utilization
     - 56.7%
     - 55.2%
     -
   * - signal wire
     - 2,068,052 um
     - 1,860,897 um
     -
   * - DRC, router violations
     - 0, 0
     - 0, 0
     -

The SRAM figures rest on the macros' typical-only views and are estimates.
The spares count in ``placed_cells`` and ``cell_area_um2``: 1,000 spare
cells and their 161 tie cells. LVS, equivalence with the synthesized netlist
and with the RTL, the structure check and the own scan check passed with
them in the layout.

The worst setup path at SS is the design's own logic,
``u_csr.last_slots[1]`` to ``u_csr.slots_used[14]``, at +52.2 ps. The reset
inputs now have +554.2 ps at SS on ``rst_n`` (release 1.0: +3.65 ps). The worst
hold path at FF is a shift path, ``u_tracker.g_entry[19].beat_q[87]`` to the
SI pin of ``u_tracker.g_entry[2].beat_q[99]``, at +12.3 ps.

Own checks
----------

::

    scan_flush: PASS, 40 chains with 21260 flops shifted, 128 bits or more compared on each
    xprop_reset: PASS, 3 runs
    slvt_share: PASS, 17.49% SLVT of 99377 cells, limit 25%
    utilization: PASS, 55.2% of the core, limit 62%
    clock_tree: PASS, skew within 5% and insertion delay within 40% of each period
    port_registers: PASS, 2650 port and register pairs within their bounds
    sensor: PASS
    own checks passed

The clock tree check gave clk skew 38.4 ps at SS and 36.0 ps at FF and an
insertion of 323.4 ps at SS. The sensor check gave 1.60 um from the bank
array's centre, no cell within 4 um, 19 signal nets over the sensor below M6,
each the wire of the sensor's own pin, and drops of 2.37 mV (0.339%) on VDD
and 3.60 mV (0.514%) on VSS at its pins. The port register check found 2,650
pairs against 3,298 in release 1.0, because a port whose first sequential
cell is now a clock gate (``rsp_ready`` to ``clockgate$_314_4``, for
example) pairs with that gate once instead of with each register behind it.
The record port's worst register lies 68.5 um from its pin (101.2 um in
release 1.0).

View checks
-----------

``make views`` wrote 21 views and ``manifest.json`` (commit de2256b, tree
clean). ``make views-check``:

::

    manifest: 21 views from commit de2256bf3332fad5e3740d9aad9209be93ff7a08
    gds: top hie, 319 cells, drawn outline (0.000, 0.000) (373.896, 315.360) um, die (0.000, 0.000) (373.896, 315.360) um
    gds: empty cells fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 thermal_sensor
    lef: west  cmd_data[0]: DEF M4 (0.000, 180.624) (0.500, 180.648), abstract M4 (0.000, 180.624) (0.500, 180.648): same
    sdc plain: pass
    sdc func SS setup: 52.23 ps read back, 52.23 ps at sign-off, +0.00 ps
    sdc func FF hold: 12.30 ps read back, 12.30 ps at sign-off, +0.00 ps
    sdc shift SS setup: 7451.91 ps read back, 7451.91 ps at sign-off, +0.00 ps
    sdc slack: pass
    liberty ss: largest setup difference -20.2 ps (model minus flat), at fil_data[88]
    liberty ss: largest hold difference -24.9 ps (model minus flat), at fil_data[105]
    liberty tt: largest hold difference -15.8 ps (model minus flat), at fil_data[7]
    liberty ff: largest hold difference -11.9 ps (model minus flat), at fil_data[7]
    view checks passed

Every read-back figure of the plain SDC, setup and hold in both modes at SS,
TT and FF, came out equal to sign-off's to 0.01 ps, with no endpoint left
untimed. The models are compared on 2,852 port checks at each corner, all
within the check's bounds of 12 ps optimistic and 30 ps pessimistic, and the
largest difference is 24.9 ps pessimistic.
All figures are in the tables of ``doc/integration.rst``.

``make views-check-bad`` ran each check on its bad copy, and each failed with
the expected line:

::

    manifest: hie.lef is not the file that the manifest lists
    gds: fakeram7_2048x39 is placed 8 times in the GDS and 9 in the DEF
    lef: M6 carries wires of the block but the abstract does not obstruct it over the die
    sdc plain: tests/cases/views_bad/helper.sdc:5: 'expr' is not plain SDC
    sdc slack: func SS setup is +10.00 ps off the sign-off figure, with 0 endpoints untimed
    liberty ss: ahb_rdata[0] hold: model 46.6 ps, flat 151.9 ps, -105.3 ps

Not run or not judged
---------------------

- ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing configured,
  and the kit has no antenna rules, so these checks had nothing to judge.
- The DRC deck ran on 244 of the die's 1,216 windows, as the command draws
  them, and did not judge 192,280 markers in 16 rules that stock blocks break
  too.
- The looping-chain test runs in its own fault build (``make bench-fault``,
  in CI), outside the sign-off bench, so mutants and coverage do not reach
  the hop limit.
- The wrapper check leaves the three reset inputs out, because the models do
  not carry their bound of one period.
