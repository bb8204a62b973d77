Scan chains over their limit
============================

The netlist synthesized after the bank unit's rework has 21,264 registers,
760 more than the one of ``place-legalized.rst``, at 86,622 cells. The same
flow placed it in 5.5 minutes with four threads:

::

    make place PNR_DIR=build/pnr/verify
    make check-floorplan PNR_DIR=build/pnr/verify

The stitch builds 34 chains on ``clk`` from 21,033 flops, and each holds 618
or 619, over the limit of 600:

::

    scan: chain 0 on clk has 619 flops, over the limit of 600
    FAIL scan_chains: chain 0 has 619 flops; chain 1 has 618 flops; ...
    check_floorplan: 15 passed, 1 failed

The 34 chains on ``clk`` that the interface gives hold at most 20,400 flops.
Either 633 flops come out of the ``clk`` domain, or the interface gets two
more ``clk`` chains (36 on ``clk``, 38 scan ports in all). The stitch stage
reports a chain over the limit and goes on, so that the rest of the flow
still runs, and the floorplan check fails on it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``place-legalized.rst``, run C
     - this run
   * - registers
     - 20,504
     - 21,264
   * - core (um)
     - 370.872 x 308.88
     - 367.2 x 313.2
   * - flops a ``clk`` chain
     - 596 or 597
     - 618 or 619
   * - setup WNS at SS
     - +35.4 ps
     - +50.0 ps
   * - hold WNS at FF
     - -6.8 ps
     - -3.7 ps
   * - utilization placed
     - 54.8%
     - 55.0%
   * - global route, tracks over the adjusted capacity
     - 1,938
     - 1,140

Not checked: the clock tree, routing and extraction.
