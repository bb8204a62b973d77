Setup repair after legalization
===============================

These runs placed the synthesized netlist of record (``build/synth/hie.v``,
32 tracker entries, 85,738 cells, 20,504 registers) with the committed
constraints, which now give the reset pins a port budget. Each took 3 to 4
minutes on four threads.

Run A read ``constraints/func.sdc`` alone and ended at -159.1 ps. Run B added
``flow/place.sdc``, a multicycle of 10 ``clk`` periods from ``scan_en``,
which the layout leaves free. It ended at -146.9 ps on a path that the resize
stage had left with slack:

::

    resize stage, repair_timing:     final | ... |   25.155 |        0.0 |      0
    after legalization, report:
    Startpoint: u_record.head[39]$_DFFE_PP_
    Endpoint: u_compare.addr_ok_q$_DFFE_PP_
         5   14.7   84.6   78.2  351.4 ^ rebuffer16230/Y (BUFx3_ASAP7_75t_R)
        26   21.4   81.2   70.0  421.4 ^ rebuffer7723/Y (BUFx3_ASAP7_75t_SL)
                                -146.9   slack (VIOLATED)

Legalization had moved cells up to 51 um, and the record compare logic in the
crowded centre band took the longest moves. The detailed placement stage now
repairs setup again on the legal placement, legalizes the few new cells and
anneals the placement for timing (``improve_placement``) before mirroring.
Run C, with the same inputs as run B, then met setup:

::

    Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |    TNS
         0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |    2.635 |        0.0
     final |       0 |       4 |        0 |      0 |     0 |    +0.0% |   18.089 |        0.0
    setup_wns_ps 35.4
    hold_wns_ps -6.8

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS at FF (ps)
   * - A, committed constraints
     - -159.1
     - -14.72
     - -9.6
   * - B, with the ``scan_en`` multicycle
     - -146.9
     - -0.35
     - -7.0
   * - C, B with repair after legalization
     - +35.4
     - 0
     - -6.8
   * - C repeated
     - +43.5
     - 0
     - -3.7

Global placement is not repeatable: the repeat of run C started from the
same scan database and gave another placement, 1% longer in wire. The spread
between the two B-like legalizations (-146.9 ps here, +2.6 ps in run C before
its repair) is of the same kind, so the A to B step does not show what the
multicycle alone is worth. In run A only one SE pin missed setup (-27.5 ps),
and 240 data endpoints made up the rest of its TNS.

Run C is the placement of record: 102,976 standard cells without the 18,303
taps, 16,564 um2 of standard cells and taps, 54.8% of the core with the
macros, 9,368 SLVT cells (9.1%). The trial global route left 1,938 tracks
over the adjusted capacity at 1,871 gcell edges and none over the real one,
mostly in the 1.88 um gap between each pointer macro and the bucket macro
above it. ``flow/check_floorplan.py`` passed all 16 checks. Hold is timed
with ideal clocks and is repaired after the clock tree.

``signoff run signoff/hie.toml --early build/pnr/hie_placed.def`` passed
lock, placement (taps, by all 102,976 cells), exceptions and constrained, and
failed sdc on the scan ports in the functional mode:

::

    FAIL  sdc          20 of 22 items passed, 461 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 33 more: no [[timing.port]] gives input_ns
            fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 33 more: no [[timing.port]] gives output_ns

Not checked: the clock tree, routing and extraction.
