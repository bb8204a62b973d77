Clock tree closure
==================

On the layout of ``runs/signoff-first.rst`` the own check ``clock_tree``
measured 123.6 ps of ``clk`` skew at SS and 88.5 ps at FF against 50 ps, and
an insertion delay of 530.4 ps at SS against 400 ps. The tree stage had
reported 23.7 ps of skew. These runs follow the worst pair,
``g_bank[6].u_bank.pointer[21]`` (earliest) and
``u_tracker.g_entry[3].expected_q[26]`` (latest), through the stages, then
change the tree stage and route the result.

Where the difference arises
---------------------------

Each figure below is the midway between early and late arrival at SS, as
sign-off writes it, from a timing session on the stage's database: the
placement estimate for the tree and the repair, the global routes for global
routing and sign-off's own SPEF for the final layout.

.. list-table::
   :header-rows: 1

   * - stage
     - earliest (ps)
     - latest (ps)
     - skew (ps)
   * - tree (``8_cts``)
     - 421.8
     - 445.0
     - 23.2
   * - repair (``9_repair``)
     - 422.3
     - 444.8
     - 22.5
   * - global routing (``10_grt``)
     - 441.2
     - 598.7
     - 157.5
   * - final, extracted
     - 406.7
     - 530.4
     - 123.7

The insertion delay was over its bound at the tree stage already. The tree
was 14 to 16 levels deep, and its free branches carried pairs of buffers on
nets of 1 to 2 um to match the branches behind clock gates, which reached
their gates at 230 to 330 ps on the paths traced and needed three more
levels after them.

The skew comes from the branches behind the tracker's 96 clock gates. A
tracker entry's gate stands beside its enable logic (the nine ``u_fields_gate``
cells on one leaf lie in a box of 3 x 17 um), while its registers spread
on average over 70 x 113 um for ``u_fields_gate`` and 90 x 257 um for
``u_first_gate``. Each gate therefore drove a tree of its own across half the
die. The nets of these trees above their leaves spanned 43.9 mm in all,
against 8.0 mm for those of the tree ahead of the gates. On the latest sink the part behind the gate took
152 ps on the estimate and 243 ps extracted:

::

    net                      span  routed   load est./extr.  wire delay est./extr.  slew at load
    clknet_0__023121_        85 um  141 um   15.8 / 30.6 fF         4.6 / 18.0 ps   25 / 63 ps
    clknet_2_1__f__023121_   94 um  172 um   16.8 / 32.2 fF         4.5 / 40.9 ps   42 / 137 ps

The driver of the second net stood at (152.3, 180.9) and fed a leaf next to
the gate at (131.8, 208.2), which drove registers 20 um apart, so the
branch doubled back on itself. These nets lay mostly on M6 and M7, so their
layer was not the cause; their routed length was.

The wire model of the estimate was a second, smaller part. The layout tool
prices clock nets by the layers that they will be routed on, whatever
``set_wire_rc -clock`` says (the M5, M3 and M2-M3 values gave the same
arrivals to the tenth of a picosecond). On one routed layout the placement
estimate with the layer values of ``setRC.tcl`` missed the extracted
arrivals by -16.3 to +19.8 ps (1st to 99th percentile of the sinks); with the
kit's extraction rules it missed by -4.5 to +17.1 ps.

The macro clock pins were not at fault: they arrived at 442 to 514 ps on the
extracted layout, inside the registers' spread, and the measure does not
count them. Nor were the derates: sign-off's arrival for a sink is the
midway between early and late (490.5 and 570.2 ps for the latest sink), so
the 5% derates cancel, and ``clock_tree.py`` measures what the derivation in
``doc/signoff.rst`` assumes. The script is unchanged, and the document now
says so.

Fix
---

``flow/clock_tree.tcl`` copies every clock gate before the tree is built.
The registers of a gate are split in halves across their longer side until
each part holds at most 24 within 40 um (half perimeter), the leaf cluster
of the tree, and each part gets its own ``ICGx1`` at its median, with the
gate's clock and enable and the scan enable net of one of its own
registers. The 100 gates became 1,878. The layout tool's own option for
copying clock gates made no copy on this netlist.

The tree is built on wire values from the extraction rules
(``tools/hooks/clock_tree_options.tcl``), and every clock net is given to
the routers with a length bound of 1.5 times its span plus 10 um
(``tools/hooks/clock_tree.tcl``), which routes it first. Without the bound
(run 1) seven nets in the crowded corner of the west banks, around
(100 to 140, 199 to 235) um, ran 2.3 to 4.7 times their span, with slews up
to 151 ps at their registers, and made the last 12 ps of skew. Run 2 took
both changes at once, so their shares of its gain are not separated.

Runs
----

Each run rebuilt the stages from ``7_dpl.odb`` of the layout of record with
the committed flow and these changes, on four threads, in ``build/cts``.
The figures of the record and of run 2 are ``clock_tree.py`` on sign-off's
``clocks`` and ``slack`` checks (``build/cts/signoff-r2`` for run 2).
Those of run 1 are the same measure from a timing session on the flow's
own SPEF, which on the layout of record gave 127.3 ps of skew and 529.0 ps
of insertion at SS where sign-off gave 123.6 and 530.4.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tree stage's summary (late)
     - skew SS / FF (ps)
     - insertion SS (ps)
     - hold buffers after the tree
   * - record
     - none
     - 433.6 to 457.3 ps, 14 to 16 levels
     - 123.6 / 88.5
     - 530.4
     - 11,575
   * - 1
     - gate copies
     - 367.9 to 399.7 ps
     - 72.7 / 52.1
     - 418.0
     - 6,941
   * - 2
     - as 1, with extraction rules and clock nets routed first
     - 327.8 to 363.8 ps, 10 to 14 levels
     - 38.0 / 33.1
     - 353.4
     - 7,287

Hold buffers are those of the repair stage after the tree. With those of
the repair at global routing, run 2 took 8,004 against 14,004, and its
standard cells covered 18,578 um2 against 18,665 um2, the 1,778 copies
(466 um2) included.

The flow files as left in the work tree rebuilt run 2 to the same final
netlist and summary (``build/cts/pnr_final``).

Run 2's tree was also carried through the chain order after the tree of
``runs/scan-order.rst`` and the later stages of the work tree of that time,
in ``build/cts/pnr_int``. The copies make more leaves, so 2,431 shift paths
ran between leaves there against 1,864 on the tree of record. By the
session on the flow's SPEF that layout gave 49.3 ps of skew at SS and
44.8 ps at FF, an insertion delay of 365.9 ps, setup +7.4 ps at SS and hold
+10.9 ps at FF, with 2,131 hold buffers after the tree. Its latest sinks, 7 ps after all others, were the
two registers of one copy of ``g_entry[3].u_fields_gate`` 37 um apart in
the crowded corner, where the leaf net feeding the copies ran 108 um for a
span of 73 um.

Tried at the tree stage and on global routes, and not taken:

- gates moved to the median of their registers without copies: 25 ps less
  latency at the tree, skew on global routes 80.4 ps against 87.0 ps for
  the tree of record;
- clock trunks on M6 and M7 with twice the width and spacing: on global
  routes without repair, 119.7 ps of skew without copies and 89.4 ps with
  them, against 80.4 and 59.6 ps on M4 to M7. Without copies the gcell edges
  over capacity rose from 2,859 to 5,276 on the same placement, and trunks
  in the tracker's band took detours;
- gates and copies made ``ICGx4`` to drive their registers without a
  buffer: the tree had 1,192 buffers instead of 2,470, but on the estimate
  its skew was 39.5 ps against 37.6 ps and its latency 29 ps higher.

A trunk of its own from the south-centre entry was not built. After the
copies the trunk nets agreed with extraction within a few picoseconds, and
what remained came from leaf nets.

Setup and hold
--------------

Worst slack from sign-off, on the layout of record and on run 2 (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, record
     - setup, run 2
     - hold, record
     - hold, run 2
   * - func, SS
     - 12.1
     - 17.8
     - 26.7
     - 31.5
   * - func, TT
     - 139.2
     - 146.6
     - 16.5
     - 19.2
   * - func, FF
     - 183.9
     - 205.6
     - 9.3
     - 7.4
   * - shift, SS
     - 7597.1
     - 7413.7
     - 26.7
     - 31.5
   * - shift, TT
     - 7665.5
     - 7670.3
     - 16.5
     - 19.2
   * - shift, FF
     - 7689.5
     - 7692.6
     - 9.3
     - 7.4

The tracker's response selection (``u_tracker.phase`` to
``u_tracker.response_data``) did not gain from the tree. On the layout of
record its worst path at SS launched at 471.5 ps and captured at 441.8 ps,
with 17.6 ps of reconvergence credit and 16.3 ps of slack. In run 2
(``phase[8]`` to ``response_data[4]``) it launches at 360.9 ps and captures
at 303.7 ps, with 9.8 ps of credit and 17.9 ps of slack. The midway arrivals
put the capture 1.6 ps after the launch, where the layout of record had
``response_data[7]`` 37.5 ps after ``phase[42]``, and the two registers
share less of the tree, so the derates take more. The slack comes from a
data path that repair left 42 ps shorter.

Not checked
-----------

Sign-off's equivalence and structure checks were not run on run 2, so no
proof covers the copies yet. The scan flush check passes on run 2's
netlist (40 chains, 21,258 flops) and exercises the copies' clock and scan
enable pins. Sign-off did not time the layout of ``build/cts/pnr_int``. A
whole sign-off run was not made.
