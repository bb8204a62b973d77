Constraints on the first placed design
======================================

The constraints had passed the early sign-off on a small stand-in netlist.
On the first netlist of the complete RTL (32 tracker entries) three faults
showed that the stand-in could not show.

The layout stopped at its first stage, because the reset pins had neither an
input delay nor a clocked endpoint for the layout's ``check_setup``:

::

    [ERROR STA-9760] check_setup: 3 input port(s) missing set_input_delay, first hresetn.
    [ERROR STA-9764] check_setup: 3 unconstrained endpoint(s), first u_ahb_reset.capture$_DFF_P_/D.

The reset pins now take a delay of 400 ps on their own domain's clock, so
that hold to the first reset_sync flop stays timed, and their ``set_max_delay``
bound of one period of that clock replaces the setup check. The hold false
paths on these pins were removed, since a clocked port keeps its hold check.

The early sign-off of the placed design then failed two items of ``sdc``:

::

    fail derate/func: u_sensor: derated 5%, with a typical view only (at least 10% each way)
    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 33 more: no [[timing.port]] gives input_ns

The sensor's SS, TT and FF views carry the same datasheet figures, so the
sensor takes the 10% derate of the SRAMs. The scan ports, which reach flops
once the chains are stitched, got a functional budget of 400 ps in
``signoff/hie.toml``, as in shift mode. The scan section of the SDC now counts
the scan ports and puts the last two chains on ``hclk`` and ``sns_clk``, as the
stitch does.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - layout ``check_setup``
     - 3 inputs without delay, 3 unconstrained endpoints
     - clean
   * - early ``sdc``
     - 18 of 22 items
     - 22 of 22 items
   * - early ``constrained``
     - 19 of 19 items
     - 19 of 19 items
   * - early ``exceptions``
     - 3 of 3 items
     - 3 of 3 items

The run after the fix was the CI flow on a clean copy of the tree:

::

    make ci CI_STEPS="synth place equiv-place check-early check-floorplan"

It took 11.4 minutes. Synthesis gave 86,602 cells (4.1% SLVT), equivalence of
the placed and stitched netlist with the RTL passed in 44 s, and the early
sign-off took 454 s. The floorplan check failed on scan chains of 618 and 619
flops, which ``place-chains.rst`` covers. The crossing check
(``signoff run signoff/hie.toml --only crossings``) passed on the placed
design with every crossing listed: 7 of 7 items, and no unlisted crossing.

Not run here: the testbench check, whose build had not finished after an hour.
