Placement with 40 scan ports
============================

The stitch of ``runs/place-chains.rst`` put 21,033 scan flops on ``clk`` into
34 chains of 618 and 619 flops, over the limit of 600. The scan ports were
widened from 36 to 40 bits, so that 38 chains run on ``clk``, one on
``hclk`` and one on ``sns_clk``. The RTL is otherwise that of commit
4b25d83.

The run was made with::

    make synth place check-floorplan SYNTH_DIR=build/lead/synth PNR_DIR=build/lead/pnr
    make equiv-place SYNTH_DIR=build/lead/synth PNR_DIR=build/lead/pnr

and took 3 minutes 53 seconds on four threads for synthesis and placement.
The floorplan check passed all 16 items, among them::

    PASS outline: die 371.520 x 317.520 um, width over height 1.170, limits 1.0 to 1.25, as planned: True
    PASS start_utilization: 0.520 from the synthesized netlist, limits 0.5 to 0.54
    PASS scan_coverage: 21258 scan flops, 6 reset synchronizer flops off the chains, 0 other plain flops
    PASS scan_chains: 40 chains, 36 to 554 flops, limit 600

The placed, stitched netlist was proved equal to the RTL with ``scan_en``
held at 0 (exit 0, verdict EQUIVALENT, 20 macros compared at their pins).

.. list-table::
   :header-rows: 1

   * - figure
     - 36 scan ports (place-chains)
     - 40 scan ports
   * - setup WNS at SS, ideal clocks
     - +50.0 ps
     - +38.5 ps
   * - setup TNS
     - 0
     - 0
   * - hold WNS at FF, ideal clocks
     - -3.7 ps
     - -3.9 ps
   * - longest chain
     - 619 flops
     - 554 flops
   * - standard cells without taps
     - 104,445
     - 105,473
   * - standard-cell area
     - 17,009 um2
     - 17,046 um2
   * - placed utilization
     - 55.0%
     - 55%

The worst setup path runs from the tracker's entry state (``u_tracker.step``)
through the issue select into the bank request register
(``u_tracker.stage_req``), about 30 cells deep, at edge 3 of the hit pipeline,
where no register may be added. The trial global route's congestion report
lists a few horizontal edges at 2 to 3 tracks over capacity between x = 245
and 262 um, at the boundary of the centre band and the east banks, y = 199
to 201 um. The hold misses are left to the repair after the clock tree.
