Reset inputs: bound and hold
============================

Each reset pin (``rst_n``, ``hresetn``, ``sns_rst_n``) reaches only the
``capture`` flop of its domain's ``reset_sync``. Release 1.0 gave each pin a
400 ps input delay from the register nearest its clock's mean arrival, a
bound of one period with ``-ignore_clock_latency``, and a timed hold check.
Its worst setup path at SS in sign-off was ``rst_n`` to
``u_core_reset.capture``, at +3.65 ps.

Setup bound
-----------

The input delay counted from the reference register
``u_tracker.g_entry[26].loc_q[8]``, whose clock arrives at 390.6 ps at SS.
The bound ignored the capture flop's latency, so the required time stayed at
1000 ps, while the arrival carried the launch side's 390.6 ps. About 210 ps
were left for the pin's wire and cells instead of 600 ps. The release's
sign-off report:

::

                              0.3906 ^ u_tracker.g_entry[26].loc_q[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                    0.4000    0.7906 v input external delay
     1    0.6032    0.0224    0.8172 v hold47820/Y (BUFx2_ASAP7_75t_L)
     ...
     1    0.5720    0.0406    1.0003 v hold52828/Y (BUFx4_ASAP7_75t_R)
                    0.0000    1.0004 v u_core_reset.capture$_DFF_P_/D (DFFHQNx2_ASAP7_75t_R)
                    1.0000    1.0000   max_delay
                    0.0040    1.0040   library setup time
                              0.0037   slack (MET)

The cells between the pin and the flop take 205.4 ps: 40.6 ps in the input
buffer ``input25979`` and 164.8 ps in the six hold cells.

Hold repair
-----------

The clock tree repair added ``hold47820`` to ``hold47824`` (and
``hold48120`` to ``hold48122`` on ``hresetn``), and global routing added
``hold52828``. ``8_order.odb`` has none of them. It was opened as the tree
repair opens it, with SS and FF in one session and the port budgets read
again on placement estimates, and then in one session for each corner:

.. list-table::
   :header-rows: 1

   * - session
     - corner
     - reference early arrival (ps)
     - capture flop clock (ps)
     - hold time (ps)
     - hold slack (ps)
   * - SS and FF
     - SS
     - 337.8
     - 409.0
     - 27.9
     - -64.6
   * - SS and FF
     - FF
     - 209.5
     - 254.8
     - 12.7
     - -46.2
   * - SS alone
     - SS
     - 338.6
     - 409.0
     - 27.9
     - -63.8
   * - FF alone
     - FF
     - 210.1
     - 254.8
     - 12.7
     - -45.7

The two-corner session differs from one corner by less than 1 ps, so mixed
latencies are not the cause. The minimum input delay of 0 puts the pin's
change at the reference register's early clock arrival. The capture flop
hangs below three chained leaf buffers (``clkbuf_leaf_217_clk``,
``_462_clk`` and ``_661_clk``), and its clock arrives 71 ps later at SS and
45 ps later at FF. With the hold time and the 8 ps uncertainty that skew
exceeds the 42 ps (SS) and 20 ps (FF) from the pin to the flop. The
repair then worked to its 15 ps margin at FF, where each BUFx2 gives only
about 10 ps, and the same cells cost 21 to 41 ps each at SS.
``flow/place.sdc`` touches only ``scan_en``, and the margins of 15 and 10 ps
set only how far above zero the repair went. ``hresetn`` and ``sns_rst_n``
missed in the same way (-24.5 and -28.0 ps at SS).

Sign-off timed the same hold check. On the final layout at FF the six cells
give 71.2 ps, so without them the check would have read about -39 ps instead
of +32.0 ps. The check has no meaning on an asynchronous pin, because the
synchronizer resolves a change near the edge, so the repair was needless.

Fix
---

``constraints/hie.sdc`` now gives the reset pins their input delay from the
clock edge alone (``-clock clk`` and so on, with no ``-reference_pin``), so
that the bound ignores the tree latency at launch and capture alike. The
bound stays at one period of each pin's clock. Hold from each pin is cut with
``set_false_path -hold``, which is sign-off's form for an asynchronous input.
No flow script changes.

Both flops of each synchronizer are now held to a box on the core edge
beside their own pin (``beside_port`` regions in ``flow/floorplan.toml``, 8 um
along the edge and 4.32 um deep). In release 1.0 the capture flops already
stood within 9 um of their pins, but the second stages were far away
(``u_core_reset.rst_out_n`` 210 um from ``rst_n``, ``u_sensor_reset.rst_out_n``
70 um from ``sns_rst_n``).

Results
-------

Release 1.0's final layout was timed again with the new constraints, in
sign-off's timing sessions (``signoff run --only sdc,constrained,exceptions``
with ``-D pnr`` on the release build, which extracts the layout afresh) and in
the layout tool (``13_final.odb`` with ``hie_final.spef``, one corner a
session). The layout and its hold cells are unchanged.

.. list-table::
   :header-rows: 1

   * - check
     - sign-off, release (ps)
     - sign-off, new (ps)
     - layout tool, release (ps)
     - layout tool, new (ps)
   * - ``rst_n`` setup, SS
     - +3.7
     - +394.3
     - +6.7
     - +393.8
   * - ``hresetn`` setup, SS
     - +3301.9
     - +3469.0
     - +3301.9
     - +3468.6
   * - ``sns_rst_n`` setup, SS
     - +19321.2
     - +19457.9
     - +19320.5
     - +19457.6
   * - ``rst_n`` hold, FF
     - +32.0
     - not timed
     - +32.0
     - not timed
   * - worst setup, SS
     - +3.7
     - +20.2
     - +6.7
     - +9.3
   * - worst own hold, FF
     - +13.6
     - +13.6
     - +14.1
     - +14.1
   * - worst hold, FF
     - +8.3
     - +8.3
     - +7.5
     - +7.5

The layout tool picked another reference register than sign-off, about 3 ps
earlier, which no longer matters once the delay counts from the edge.

The worst path of the design's own logic at SS is now the worst setup path of
the design: ``g_bank[5].u_bank.bank_rsp[79]`` to ``u_tracker.phase[82]``, at
+20.2 ps in sign-off's timer and +9.3 ps in the layout tool. At FF the worst
own hold path is a scan connection, ``u_tracker.g_entry[7].beat_q[59]`` to
the SI pin of ``u_tracker.g_entry[3].beat_q[9]`` (+13.6 ps) in sign-off's
timer, and ``u_tracker.g_entry[27].beat_q[54]`` to the SI pin of
``u_tracker.g_entry[7].beat_q[54]`` (+14.1 ps) in the layout tool. The worst
hold of the design stays on port paths (``tbus_in[240]``, ``cmd_hdr[36]``).

In the tree repair's own view of ``8_order.odb``, ``rst_n`` now has +545.2 ps
at SS and no hold check, so the repair has nothing to add there.

Placement
---------

``make place`` on release 1.0's netlist put all six flops in their boxes:

.. list-table::
   :header-rows: 1

   * - flop
     - x (um)
     - y (um)
     - pin
   * - ``u_core_reset.capture``
     - 176.904
     - 2.160
     - ``rst_n`` at x 180.924, south
   * - ``u_core_reset.rst_out_n``
     - 177.174
     - 6.210
     -
   * - ``u_ahb_reset.capture``
     - 168.642
     - 312.930
     - ``hresetn`` at x 169.068, north
   * - ``u_ahb_reset.rst_out_n``
     - 169.344
     - 308.880
     -
   * - ``u_sensor_reset.capture``
     - 189.270
     - 2.970
     - ``sns_rst_n`` at x 193.308, south
   * - ``u_sensor_reset.rst_out_n``
     - 189.270
     - 5.130
     -

The core reset now spreads from the south edge, and its worst path at
placement has +109.7 ps. The boxes moved the global placement of the record
unit, and the worst setup at placement went from +20.9 ps (constraints alone)
to -17.0 ps:

::

    u_record.head[43]$_DFFE_PP_/QN  u_compare.result_match$_DFFE_PP_/D   -17.0
    u_record.head[43]$_DFFE_PP_/QN  u_compare.mismatch_q$_DFFE_PP_/D     -15.1

``u_record.head[43]`` stood at y 201.2 um and now stands at 244.9 um, at the
top of the records region. The path does not pass the resets. The floorplan
check passed all 16 of its checks on this placement.

Not checked
-----------

The layout was not rebuilt past placement with these changes, so whether the
tree and route repairs recover the record path, and the final slack of a new
layout, are not known.

Neither sign-off run gave a verdict on the checks ``sdc``, ``constrained`` and
``exceptions``. The first was stopped by a time limit of 45 minutes while it
audited the constraints, after its timing sessions had finished. The second
was stopped after 82 minutes, in the audit, to free the machine for the whole
run of the next layout (``runs/release-1.1.rst``). Its partial audit at SS in the functional mode shows each
new ``set_false_path -hold`` covering one endpoint, and none of them among
the exceptions between or inside clocks.
