Release rebuilds
================

Every release stays buildable from its own commit. This record holds the
runs that rebuilt the released layouts after release 1.1 was declared, each
on a clean clone of the release commit with an empty HOME and a copy of the
lock beside the clone, with sign-off command 1.6d (the version of both
release runs). The lock used was the one that holds ``tb/`` of release 1.0;
its ``tb/`` equals that of 17b19f6 file for file, and its ``signoff/`` equals
the lock of the release 1.0 run.

Each rebuilt file was compared with the same file of its release run:
the synthesized netlist, the final DEF and the final netlist by SHA-256, and
the GDS by ``python3 runs/gds_records.py REBUILT RELEASED``, which reads both
as GDS record streams and passes only when every record but the dates in
BGNLIB and BGNSTR is equal byte for byte (the writer stamps the time of
writing there).

Release 1.0, commit 17b19f6
---------------------------

::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_RELEASE=--release

.. list-table::
   :header-rows: 1

   * - figure
     - release run (``runs/release-1.0.rst``)
     - rebuild
   * - verdict
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - the same
   * - own checks
     - all passed
     - all passed, each line of their output the same
   * - ``goals`` and ``record``
     - 5 of 5, 21 of 21
     - 5 of 5, 21 of 21
   * - ``make signoff`` in all
     - 6,468 s
     - 4,146 s (layout to GDS about 6 min 35 s by the files' times; the sign-off command's last check at 3,642 s)
   * - ``build/synth/hie.v``
     - 
     - same SHA-256 (8808d465...)
   * - ``build/pnr/hie_final.def``
     - 
     - same SHA-256 (e93cf799...)
   * - ``build/pnr/hie_final.v``
     - 
     - same SHA-256 (eeb23713...)
   * - ``build/pnr/hie.gds``
     - 
     - PASS, 27,096,453 records each, 299 differ only in their dates

Of the 113 figures in the two runs' ``report.json``, 112 are equal; the one
that differs is ``rtl_simulation_s``, the wall time of the RTL simulation
(4.854 s in the release run, 2.73 s in the rebuild). Among the equal ones:
``setup_slack_ns`` 0.003651, ``hold_slack_ns`` 0.008308, ``power_mw``
120.019, ``clock_power_mw`` 13.484, ``cell_area_um2`` 18,418.6,
``placed_cells`` 117,113, ``synth_cells`` 87,623, ``wire_length_um``
2,068,051.8.

The views of release 1.0 were not built again in this rebuild.

Release 1.1, commit de2256b
---------------------------

::

    make gds

.. list-table::
   :header-rows: 1

   * - file
     - rebuild against the release run (``runs/release-1.1.rst``)
   * - ``build/synth/hie.v``
     - same SHA-256 (9260fa37...)
   * - ``build/pnr/hie_final.def``
     - same SHA-256 (e60e3479...)
   * - ``build/pnr/hie_final.v``
     - same SHA-256 (60d5012a...)
   * - ``build/pnr/hie.gds``
     - PASS, 23,164,767 records each, 316 differ only in their dates

``make gds`` took 253 s. Only the layout was rebuilt: the sign-off command,
the own checks and the views were not run again on it, so the release 1.1
verdict stands on the release run alone, whose layout this rebuild equals
file for file.

The comparison script on bad inputs
-----------------------------------

Each of these was run once on the rebuilt 1.1 GDS against a changed copy of
it; the copies were not kept.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - one bit changed in the last coordinate of the first XY record after byte 10,000,000
     - FAIL, exit 1: ``other differing records: {'XY': 1}``
   * - the last three bytes cut off
     - FAIL, exit 1: truncated record header
   * - the 1.0 GDS against the 1.1 GDS
     - FAIL, exit 1: 27,096,453 against 23,164,767 records, geometry records differ
   * - one bit changed in a date word of the first BGNSTR
     - PASS, exit 0: the one change that the script sets aside
