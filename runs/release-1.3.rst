Release 1.3 run
===============

Release 1.3 is commit 68ca7a3. The run was made on a clean clone of it, with
an empty HOME and a copy of the lock beside the clone:

::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_RELEASE=--release
    make views PNR_THREADS=4
    make -j6 views-check PNR_THREADS=4
    make -j4 views-check-bad PNR_THREADS=4

The first command synthesized the RTL, built the layout to GDS at a core
clock of 0.9375 ns, rebuilt release 1.1's final DEF from de2256b and checked
its SHA-256 (the start of the ``frozen`` check), ran ``signoff run
signoff/hie.toml -j 8 --release --out build/signoff-full`` on the layout and
the project's own checks on it. The sign-off command printed SIGNOFF PASS
under the release bars, with nothing open and ``signoff/pending`` empty:
30 checks passed, ``frozen`` held the pins, their order and the outline with
0 changes, the goals 12 of 12, and ``record`` found all 21 recorded figures
equal to those of the record run at 4c328c5 (``runs/signoff.csv``). Every own
check passed. ``make views`` ran once the GDS was built, beside the sign-off
run, and every view check passed and rejected its bad copy.

``make ci`` passed on a clean clone of 68ca7a3 with an empty HOME, 13 of 13
in 6 min 54 s, while the release run went on beside it. The record run at
4c328c5 (``runs/port-faults.rst``), without ``--release``, also printed
SIGNOFF PASS.

Run time
--------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis and the layout to GDS
     - 5 min 45 s
   * - release 1.1's final DEF rebuilt and checked
     - 4 min 0 s
   * - sign-off, eight jobs
     - 49 min 9 s
   * - own checks
     - 1 min 49 s
   * - ``make signoff`` in all
     - 60 min 43 s
   * - ``make views``, one session at a time, beside the sign-off run
     - 24 min 4 s
   * - ``make -j6 views-check``
     - 2 min 27 s
   * - ``make -j4 views-check-bad``
     - 1 min 54 s

Rebuilt files
-------------

The synthesized netlist, the final DEF and the final netlist are those of the
record run at 4c328c5, by SHA-256, and the GDS is equal to the record run's
record by record but for the dates of 317 records (``python3
runs/gds_records.py``).

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/synth/hie.v``
     - 38141b0e...
   * - ``build/pnr/hie_final.def``
     - c31519b3...
   * - ``build/pnr/hie_final.v``
     - 826065c6...

Verdict
-------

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
     - PASS
     - 3 of 3
     - 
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
     - 12 of 12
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

Own checks
----------

::

    scan_flush: PASS, 40 chains with 21354 flops shifted, 128 bits or more compared on each
    xprop_reset: PASS, 3 runs at clk 0.9375 ns, hclk 4 ns, sns_clk 20 ns
    slvt_share: PASS, 18.68% SLVT of 101493 cells, limit 25%
    utilization: PASS, 55.4% of the core, limit 62%
    clock_tree: PASS, skew within 5% and insertion delay within 40% of each period
    port_registers: PASS at clk 0.9375 ns, hclk 4 ns, sns_clk 20 ns, 2646 port and register pairs within their bounds
    sensor: PASS

The clock tree check gave ``clk`` a skew of 43.9 ps at SS and 31.4 ps at FF
against 46.9 ps, and an insertion delay of 335.0 ps at SS against 375 ps.

Views
-----

::

    manifest: 21 views from commit 68ca7a305aa22720aba0071c9daa128b0dff89e3
    sdc func SS setup: 43.03 ps read back, 43.03 ps at sign-off, -0.00 ps
    sdc func FF hold: 8.30 ps read back, 8.30 ps at sign-off, +0.00 ps
    liberty ss: largest setup difference -2.9 ps (model minus flat), at rec_data[3]
    liberty tt: largest setup difference -3.4 ps (model minus flat), at rec_data[3]
    liberty ff: largest hold difference +2.9 ps (model minus flat), at tbus_in[167]
    view checks passed

Each of the seven view checks (manifest, gds, lef, sdc_plain, sdc_slack,
liberty, liberty_shift) rejected its bad copy with the expected message. The
LEF check found every pin of the abstract at the place and layer of the final
DEF, whose pins ``frozen`` found equal to release 1.1's, the pins of release
1.2. The LEF was not compared with release 1.2's LEF file itself.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (1.0 ns)
     - release 1.3 (0.9375 ns)
     - goal of 1.3
   * - setup slack at SS
     - +52.2 ps
     - +43.0 ps
     - at least 0
   * - hold slack at FF
     - +12.3 ps
     - +8.303 ps
     - at least +8.3 ps
   * - power at TT on the workload
     - 58.8 mW
     - 59.35 mW
     - at most 64.0 mW
   * - clock power
     - 9.52 mW
     - 9.33 mW
     - at most 10.2 mW
   * - cell area
     - 16,603.5 um2
     - 16,832.8 um2
     - at most 17,400 um2
   * - placed cells
     - 99,377
     - 101,493
     - at most 104,000
   * - synthesized cells
     - 79,064
     - 81,089
     - 
   * - SLVT share
     - 17.49%
     - 18.68%
     - at most 25%
   * - static IR drop, worst rail
     - 1.36%
     - 1.24% (8.68 mV)
     - at most 2%
   * - drop at the sensor pins
     - 0.514%
     - 0.508%
     - at most 1%
   * - wire length
     - 1,861,003 um
     - 1,851,902 um
     - 
   * - coverage, lines and branches
     - 98.6%, 98.7%
     - 98.608%, 98.695%
     - at least 90%
   * - mutants, all and control
     - 30 of 30, 17 of 20
     - 29 of 30, 16 of 20
     - at least 85% and 70%

Period at zero slack
--------------------

The worst setup path at SS, ``u_ingest.head[177]`` to ``u_crc.hash[33]`` (the
CRC step), has +43.0 ps at 0.9375 ns. Its launch and capture registers are
both on ``clk``, so the slack falls one for one with the
period, and the path has zero slack at about 0.8945 ns (1,118 MHz). That
figure was not timed: at a shorter period the crossing and reset bounds of
one ``clk`` period tighten as well, and other paths may then lead.
