Release 1.2 run
===============

Release 1.2 is commit 682404f. The run was made on a clean clone of it, with
an empty HOME and a copy of the lock beside the clone:

::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_RELEASE=--release
    make eco-views
    make -j6 eco-views-check
    make -j4 eco-views-check-bad

The first command synthesized the RTL, rebuilt release 1.1's layout to GDS,
ran ``signoff run signoff/hie.toml -j 8 --release --out build/signoff-full``
on it and the project's own checks on that layout. It then built the patched
copy, synthesized it, made the metal-only change on the rebuilt layout, ran
``signoff run signoff/hie_eco.toml -j 8 --release --out build/signoff-eco``
on the changed layout and the own checks on it. ``make eco-masks`` ran on
the same clone while the change's sign-off was running, once its GDS was
built. Both runs of the sign-off
command printed SIGNOFF PASS under the release bars, with nothing open and
``signoff/pending`` empty, every goal met, and ``frozen`` passing on V4 to
M7 for the change. Every own check passed on both layouts, the layer
comparison of the change passed, every view check of the release 1.2 views
passed, and each view check rejected its bad copy. ``make ci`` passed on a
clean clone of acd2672, which differs from 682404f only in the tools README,
10 of 10 in 7 min 55 s.

Run time
--------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis and release 1.1's layout to GDS
     - 4 min 8 s
   * - sign-off of ``hie``
     - 2,680 s (44 min 40 s), eight jobs
   * - own checks on release 1.1's layout
     - 76 s
   * - patched copy, the change and its GDS, synthesis of the patched RTL
     - 82 s
   * - sign-off of ``hie-eco``
     - 46 min 2 s, eight jobs
   * - own checks on the changed layout
     - 78 s
   * - ``make signoff`` in all
     - 5,938 s (1 h 38 min 58 s)
   * - ``make eco-views``
     - 1,263 s, one session at a time
   * - ``make -j6 eco-views-check``
     - 132 s
   * - ``make -j4 eco-views-check-bad``
     - 104 s

Rebuilt files
-------------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
     - same as
   * - ``build/synth/hie.v``
     - 9260fa37...
     - release 1.1's release run
   * - ``build/pnr/hie_final.def``
     - e60e3479...
     - release 1.1's release run, which the change's make rule checks
   * - ``build/pnr/hie_final.v``
     - 60d5012a...
     - release 1.1's release run
   * - ``build/eco/synth/hie.v``
     - 47a7d943...
     - the recording run of the change (``runs/eco-1.2.rst``)
   * - ``build/eco/pnr/hie_final.def``
     - b4d31545...
     - the recording run of the change
   * - ``build/eco/pnr/hie_final.v``
     - 6b31d525...
     - the recording run of the change

The ``hie-eco`` rows of ``runs/signoff.csv``, which its ``record`` check
compares with, were written before the release commit by a whole run with
``--record`` on the same files (``runs/eco-1.2.rst``, committed in 909faf3).
The ``hie`` rows are release 1.1's.

Verdict of ``hie``
------------------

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

The report's ``release`` field is true and its ``not_run`` list is empty.

The last line of the command was::

    SIGNOFF PASS hie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Verdict of ``hie-eco``
----------------------

The table is printed by ``python3 runs/verdict_table.py
build/signoff-eco/report.json`` from this run's report.

.. list-table::
   :header-rows: 1

   * - check
     - status
     - items passed
     - what failed
   * - lock
     - PASS
     - 1 of 1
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
     - 10 of 10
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

The report's ``release`` field is true and its ``not_run`` list is empty.
The last line of the command was::

    SIGNOFF PASS hie-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` compared the changed layout with the rebuilt release 1.1 final DEF:
``base_layers``, ``pins``, ``pin_order``, ``outline`` and the layers V4, M5,
V5, M6, V6 and M7 had 0 changes each, with ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0 and
``nets_rerouted`` 16. ``goals`` held the twelve goals of ``hie_eco.toml``,
and ``record`` compared 21 figures with the ``hie-eco`` rows.

Figures
-------

Every figure of the README's targets table, at release 1.1 (its release
run) and at release 1.2 (the ``hie-eco`` run and the own checks on the
changed layout). The ``hie`` run of this make gave release 1.1's figures
again.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - goal or limit
   * - setup slack at SS, func
     - +52.2 ps
     - +52.2 ps
     - at least +3.6 ps (goal), 0 (limit)
   * - setup slack at SS, shift at 100 MHz
     - +7,451.9 ps
     - +7,451.9 ps
     - 0
   * - hold slack at FF
     - +12.3 ps
     - +12.3 ps
     - at least +8.3 ps (goal), 0 (limit)
   * - short-key commands, long keys
     - 2.000 cycles, 16.000 bytes a cycle
     - 2.000, 16.000
     - at most 2.0, at least 16
   * - hit and hop latency
     - 8, 2 cycles
     - 8, 2
     - at most 8, at most 3
   * - standard cells synthesized
     - 79,064
     - 79,519 for the patched RTL (the reference of ``equiv``); the layout
       is release 1.1's
     -
   * - ``placed_cells``
     - 99,377
     - 99,377
     - at most 101,000
   * - ``cell_area_um2``
     - 16,603.5
     - 16,603.5
     - at most 17,000
   * - SLVT share (own check)
     - 17.49%
     - 17.49%
     - at most 25%
   * - die, aspect
     - 373.896 x 315.36 um, 117,912 um2, 1.19
     - the same
     - at most 118,000 um2, 1.0 to 1.25
   * - routed utilization (own check)
     - 55.2%
     - 55.2%
     -
   * - scan chains (own check)
     - 40, 21,260 flops
     - 40, 21,260 flops
     - at most 600 flops a chain
   * - clk skew at SS and FF, insertion at SS (own check)
     - 38.4, 36.0, 323.4 ps
     - 38.4, 36.0, 323.4 ps
     - at most 50 ps, at most 400 ps
   * - port registers (own check)
     - 2,650 pairs, record port worst 68.5 um against 192.9
     - the same
     - within each bound
   * - sensor (own check)
     - 1.60 um, no cell within 4 um, 19 nets each on its own pin, 0.339%
       and 0.514%
     - the same
     - 25 um, 4 um, nothing below M6, 1%
   * - signal wire
     - 1,860,897 um
     - 1,861,003 um
     -
   * - static IR drop, VDD and VSS
     - 1.25% (8.74 mV), 1.36% (9.52 mV)
     - 1.25% (8.74 mV), 1.36% (9.52 mV)
     - 2%
   * - ``power_mw`` at TT on the workload
     - 58.8
     - 58.8
     - at most 114.0
   * - ``clock_power_mw``
     - 9.52
     - 9.52
     - at most 10.0
   * - macro, sequential, combinational, leakage power
     - 28.7, 7.6, 13.0, 3.1 mW
     - 28.7, 7.6, 13.0, 3.1 mW
     -
   * - mutants
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
     - 26 of 30, 14 of 20
   * - coverage, lines and branches
     - 98.6%, 98.7%
     - 98.6%, 98.7%
     - 90%
   * - cells added, removed, resized, moved; ``nets_rerouted``
     -
     - 0, 0, 0, 0; 16
     - at most 40 nets
   * - masks that differ from release 1.1 (``make eco-masks``)
     -
     - M1, V1, M2, V2, M3, V3, M4
     - at most these seven

The SRAM figures rest on the macros' typical-only views and are estimates.
The worst setup path at SS is ``u_csr.last_slots[1]`` to
``u_csr.slots_used[14]`` in both layouts; the change's own paths into
``u_csr.reg_error`` have +346.0 ps at SS and +81.8 ps at FF in the layout
tool's timing (``runs/eco-1.2.rst``).

Own checks
----------

On release 1.1's layout and on the changed layout alike::

    scan_flush: PASS, 40 chains with 21260 flops shifted, 128 bits or more compared on each
    xprop_reset: PASS, 3 runs
    slvt_share: PASS, 17.49% SLVT of 99377 cells, limit 25%
    utilization: PASS, 55.2% of the core, limit 62%
    clock_tree: PASS, skew within 5% and insertion delay within 40% of each period
    port_registers: PASS, 2650 port and register pairs within their bounds
    sensor: PASS
    own checks passed

On the changed layout the reset simulation ran the patched RTL. ``make
eco-masks`` on the same clone::

    instances: 1958496 and 1958603, 241 differ
      VIA_VIA12: 58 placements differ, on 19/0 20/0 21/0
      VIA_VIA23: 101 placements differ, on 20/0 25/0 30/0
      VIA_VIA34: 82 placements differ, on 30/0 35/0 40/0
    layers that differ: 19/0 (M1 drawing) 20/0 (M2 drawing) 21/0 (V1 drawing) 25/0 (V2 drawing) 30/0 (M3 drawing) 35/0 (V3 drawing) 40/0 (M4 drawing)
    gds_layers: PASS

View checks
-----------

``make eco-views`` wrote the 21 views of the changed layout and
``manifest.json`` (commit 682404f, tree clean). ``make eco-views-check``:

::

    manifest: 21 views from commit 682404f0ff0ebb8ae2d633e649d254298bf71d4a
    gds: top hie, 319 cells, drawn outline (0.000, 0.000) (373.896, 315.360) um, die (0.000, 0.000) (373.896, 315.360) um
    gds: empty cells fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 thermal_sensor
    lef: west  cmd_data[0]: DEF M4 (0.000, 180.624) (0.500, 180.648), abstract M4 (0.000, 180.624) (0.500, 180.648): same
    sdc func FF hold: 12.30 ps read back, 12.30 ps at sign-off, +0.00 ps
    sdc shift SS setup: 7451.91 ps read back, 7451.91 ps at sign-off, +0.00 ps
    sdc slack: pass
    liberty ss: largest setup difference -20.2 ps (model minus flat), at fil_data[88]
    liberty ss: largest hold difference -24.9 ps (model minus flat), at fil_data[105]
    liberty tt: largest hold difference -15.8 ps (model minus flat), at fil_data[7]
    liberty ff: largest hold difference -11.9 ps (model minus flat), at fil_data[7]
    view checks passed

Every read-back figure of the plain SDC came out equal to sign-off's to
0.01 ps, with no endpoint left untimed, and the models stayed within the
check's bounds on 2,852 port checks at each corner, as in release 1.1.
``make eco-views-check-bad`` ran each check on its bad copy, and each failed
with the expected line:

::

    manifest: hie.lef is not the file that the manifest lists
    gds: fakeram7_2048x39 is placed 8 times in the GDS and 9 in the DEF
    lef: M6 carries wires of the block but the abstract does not obstruct it over the die
    sdc plain: tests/cases/views_bad/helper.sdc:5: 'expr' is not plain SDC
    sdc slack: func SS setup is +10.00 ps off the sign-off figure, with 0 endpoints untimed
    liberty ss: ahb_rdata[0] hold: model 46.6 ps, flat 151.9 ps, -105.3 ps

Against release 1.1
-------------------

``python3 runs/views_compare.py`` on the views of release 1.1's release run
and the views above:

::

    lef: 1463 and 1463 pins, 0 differ, obstructions equal, pin order differs, file differs
    liberty hie_ff.lib: 715 of 99336 lines differ, largest change 0.32 (pin ahb_wdata[2])
    liberty hie_ss.lib: 795 of 99941 lines differ, largest change 0.81 (pin ahb_wdata[2])
    liberty hie_tt.lib: 726 of 99530 lines differ, largest change 0.51 (pin ahb_wdata[2])
    sdc hie_func_ss.sdc: 4431 lines, 2906 differ only in the reference register, 0 otherwise
    views_compare: abstract equal in pins and obstructions, constraints equal but for reference registers

The abstract LEF is not equal to release 1.1's as a file: the pins, their
shapes and the obstructions are the same, but the pins are written in
another order, ``VDD`` and ``VSS`` first, because the change's database is
read from its DEF. The GDS differs on M1 to M4 and V1 to V3 only (above).
The pins, the pin order and the outline are unchanged by the ``frozen``
check. Each SDC sets the same delays, and 2,906 port budgets name another of
the registers that tie at the mean clock arrival as reference.

The first attempt
-----------------

The first release run was started on 909faf3 as ``make -j 2 signoff
SIGNOFF_JOBS=4 SIGNOFF_RELEASE=--release``, so that the two sign-off runs went
side by side. Six minutes into its run the ``hie-eco`` process was killed by
the kernel for memory, with 17.4 GB of its own::

    Out of memory: Killed process 17419 (python3) total-vm:21723000kB, anon-rss:17402872kB
    /bin/bash: line 1: 17419 Killed                  signoff run signoff/hie_eco.toml -j 4 --release --out build/signoff-eco

Its own checks then failed on the missing report (``no ir results:
build/signoff-eco/report.json does not exist``), and the run was stopped
while the base's sign-off went on. The Makefile's note that suggested it was
changed to say that ``make signoff`` runs without ``-j`` (682404f), and the
run above was made on that commit.
