Placement with setup repair
===========================

This run kept regions for the command registers and the through-bus stages
only (``place-regions.rst``) and added ``repair_timing -setup`` after the
design repair in the resize stage. The scratch constraints of
``place-first.rst`` were used, with a multicycle on ``scan_en`` to ``clk``
(10 for setup, 9 for hold). The flow took 2.5 minutes on four threads, of
which global placement took 87 s and the trial global route of the reports
74 s.

Setup repair started from -241 ps and ended at -21 ps:

::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |    TNS
            0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -241.216 |    -9111.6
           8b |    3934 |   38844 |     3137 |      0 |    57 |    -0.1% |  -20.442 |     -709.8
    [INFO RSZ-9903] Rebuilt 448 cones of logic

The one path left is logic between edges 0 and 1 of the hit path:

::

    u_crc.hash  u_ingest.head[2] -> u_crc.hash[50]/D
        slack -21.2  logic 547.3  buffers 160.5  wire 156.0  distance 85 um  gates 11

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after
   * - setup WNS, TNS at SS
     - -241.2 ps, -9.1 ns
     - -21.2 ps, -0.021 ns
   * - hold WNS at FF, ideal clocks
     -
     - +10.2 ps
   * - standard cells, without taps
     -
     - 102,461 (5,971 SLVT)
   * - standard-cell area with taps
     -
     - 16,505 um2
   * - utilization (cells, taps, macros)
     -
     - 55.0%
   * - global route
     -
     - 943 tracks over the adjusted capacity at 937 gcell edges, none over
       the real one

The edges over the adjusted capacity lie in the 1.88 um gap between each
pointer macro and the bucket macro above it (y 197 to 199 um), where
horizontal wires on M2 and M4 pass between the stacked macros.
``flow/check_floorplan.py`` passed all 16 checks on this placement.

Not checked: the clock tree, routing, extraction and the committed
constraints, which stop the floorplan stage until the reset pins have an
input delay. Repair rebuilt 448 cones of logic, which the equivalence check of
the placed netlist must prove.
