Scan chains ordered by clock leaf
=================================

The routed layout of record holds 29,138 repair buffers and 10,775 repair
inverters, 31% of its 128,299 standard cells. 17,374 of them lie on shift
paths, 17,064 of those hold buffers. The chains were stitched by place after
global placement, before the clock tree existed, so neighbours in a chain
hung on different leaves of the tree: 13,337 of the 21,218 shift paths ran
from one leaf to another. Such a path sees the skew between two branches of
the tree, with the latency after their common point derated, while a shift
path inside one leaf sees almost none. Hold repair after the tree found 8,900
endpoints below its margin and inserted 11,435 buffers, and routing and its
repair added 7,100 more on shift paths.

Fix
---

A new stage between the tree and its repair, ``flow/scan_order.tcl``, stitches
the chains again from ``8_cts.odb`` and writes ``8_order.odb``. Flops are
grouped by the clock net at their CLK pin (the leaf). The leaves of each
domain are sorted by the x of their centres and cut into strips of about
equal flop counts, one a chain. A chain climbs the west half of its strip by
y and comes back down the east half, and the flops of a leaf follow each
other nearest first. The rules of the first stitch stay: 38 chains on
``clk``, one each on ``hclk`` and ``sns_clk``, at most 600 flops, and each
synchronizer's first stage directly ahead of its second. The stitch procedures
moved into ``flow/scan.tcl`` and serve both stitches. The first stitch gives
the same netlist as before (the SI and ``scan_out`` drivers of ``5_stitch.odb``
rebuilt from the base ``4_gpl.odb`` equal those of the layout of record, and
``scan_chains.txt`` is identical).

The port buffers behind ``scan_in`` and ahead of ``scan_out`` stay. The 199
repeaters that the placement stages had put on the old shift paths drive
nothing after the new stitch and are removed. ``scan_chains.txt`` is written
again from the new order. From the stage's log (the committed script run
again on the same ``8_cts.odb``, which gave the same stitch as the run)::

    scan: 8 synchronizer first stages chained ahead of their second stage
    scan: 40 chains stitched by clock leaf, 36 to 569 flops, see .../scan_chains.txt
    scan: 199 repeaters of the earlier stitch removed
    scan: shift paths between clock leaves 1864 (174 within a branch), flops 78.7 mm apart in all, 13337 (1929 within a branch), flops 42.6 mm apart in all before

The shift paths are 36 mm longer in sum (flop to flop, Manhattan), because a
leaf spans up to 40 um while the strips of the first stitch were about 10 um
wide.

Runs
----

The run starts from the base ``8_cts.odb`` of the layout of record and runs
the flow of commit c0d8bfb, with only these changes, on four threads through
the new stage, repair, global and detailed routing, fill and final, in
``build/scan/pnr``. The new stage takes about a second, the repair took
2 min 39 s and the stages from global routing to final 8 min 18 s.

The repair cells were counted by ``runs/repair_cells.py`` on the final
netlist and on a netlist written from ``9_repair.odb``. A cell is on a shift
path if everything that it drives, through further buffers and inverters, is
an SI pin or a ``scan_out`` port, functional if none of it is, and shared if
both. Port buffers count as repair cells and the tree's cells do not, as in
the layout tool's cell report (``Timing Repair Buffer`` and ``Timing Repair
inverter``), whose totals are the same.

.. list-table:: Repair cells by path (hold buffers in parentheses)
   :header-rows: 1

   * - path
     - record, ``9_repair``
     - record, final
     - by leaf, ``9_repair``
     - by leaf, final
   * - shift
     - 10,254 (9,961)
     - 17,374 (17,064)
     - 1,337 (1,080)
     - 3,020 (2,726)
   * - shared
     - 597 (2)
     - 640 (18)
     - 312 (0)
     - 442 (9)
   * - functional
     - 20,348 (1,613)
     - 21,899 (2,388)
     - 20,766 (1,550)
     - 23,667 (3,086)
   * - buffers
     - 20,445
     - 29,138
     - 11,256
     - 15,476
   * - inverters
     - 10,754
     - 10,775
     - 11,159
     - 11,653
   * - all
     - 31,199
     - 39,913
     - 22,415
     - 27,129

The repair after the tree now finds 1,542 hold endpoints and inserts 2,504
buffers::

    record    [INFO RSZ-0046] Found 8900 endpoints with hold violations.
              [INFO RSZ-0032] Inserted 11435 hold buffers.
    by leaf   [INFO RSZ-0046] Found 1542 endpoints with hold violations.
              [INFO RSZ-0032] Inserted 2504 hold buffers.

Of the 2,726 hold buffers left on shift paths in the final netlist, nearly
all sit on the 1,864 paths between leaves: at ``9_repair``, 942 of those paths
carry 1,058 hold buffers, and 17 of the 19,354 paths inside a leaf carry 17.
Paths between two leaves of one branch needed hardly any. The functional
class grew by 1,768 cells, 1,017 inverters and 751 buffers (698 of them hold
buffers); that was not traced further.

.. list-table:: Layout
   :header-rows: 1

   * - figure
     - record
     - by leaf
   * - standard cells, fill and taps aside
     - 128,299
     - 115,554
   * - standard-cell area
     - 18,665 um2
     - 17,591 um2
   * - setup WNS at SS, ``scan_en`` free (final stage's report)
     - +6.1 ps
     - +11.0 ps
   * - hold WNS at FF, ``scan_en`` free (final stage's report)
     - +10.7 ps
     - +7.7 ps
   * - func setup WNS at SS
     - +6.1 ps
     - +11.0 ps
   * - func hold WNS at FF
     - +10.7 ps
     - +10.3 ps
   * - shift setup WNS at SS
     - +7,575.4 ps
     - +7,620.0 ps
   * - shift hold WNS at FF
     - +10.7 ps
     - +10.3 ps
   * - sign-off slack, setup func SS and hold FF
     - +12.1 ps, +9.3 ps
     - not run
   * - scan flush, 40 chains
     - pass
     - pass

The func and shift rows come from the layout tool's timer on ``13_final.odb``
with the final stage's SPEF read for SS and FF, and with each mode's own
constraints as sign-off reads them (``scan_en`` held at 0 in func and at 1 in
shift). On the layout of record the same session reads 6.0 ps less setup and
1.4 ps more hold than sign-off. Sign-off's slack check was queued for the new
layout but did not start, because the shared lock for sign-off runs was held
by another run's DRC throughout.

The flush check shifted every chain of the final netlist (``scan_flush.py``,
128 bits or more compared on each)::

    scan_flush: 29293 of 115574 cells act in shift mode and are simulated
    scan_flush: PASS, 40 chains with 21258 flops shifted, 128 bits or more compared on each

Tried
-----

Leaves were also ordered by branch, the net that drives the leaf buffer, in
``build/scan/pnr2`` from the same ``8_cts.odb``. The branches of a domain
were cut into chains at exact counts (553 or 554 flops), and the leaves of a
branch kept together. That left 480 shift paths between branches, 902
repair cells on shift paths in the final netlist (294 hold buffers) and
25,634 in all, but the final stage's extracted report missed setup by
57.5 ps, on the tracker's issue select (``u_tracker.g_entry[17].bank_q[0]``
to ``u_tracker.stage_req[40]``, launch clock 93 ps later than capture). The
clock arrivals of that pair are the same in both layouts, and the path has
+90.0 ps in the order by leaf. Its launching flop's QN carried 7.0 fF against
3.2 fF there (134.8 against 110.0 ps), and the repair had restructured the
select logic differently, which made up the rest of the 149 ps. The shift
paths were 94.2 mm in sum, against 78.7 mm by leaf, and a longer shift path
loads its flop's QN more. The flow keeps the order by leaf.

Checks
------

``runs/repair_cells.py`` traces every chain from ``scan_in`` to ``scan_out``
before it counts, and stops if a chain does not trace. On
``tests/cases/repair_cells/hie.v`` it gives the counts in ``expected.txt``.
``hie_moved.v`` moves one hold buffer from a shift path to a D pin, and the
counts then differ from the expected ones::

    repair cells: expected 'shift 4 2 2', counted 'shift 3 2 1'
    repair cells: expected 'functional 2 0 1', counted 'functional 3 0 2'
    repair cells: FAIL, the counts differ from the expected ones

``hie_broken.v`` feeds an SI pin from logic::

    repair cells: chain 0 from scan_in[0] ends at 0 scan loads on q1 after 2 flops
    repair cells: FAIL, the chains do not trace, so shift paths cannot be told apart

The stage itself stops before it writes anything if a chain would exceed the
limit. With the limit set to 560 in a copy of ``scan_settings.tcl``::

    Error: scan_order.tcl, 159 a chain on clk has 561 flops, over the limit of 560

Not checked
-----------

No sign-off check was run on the new layout, slack included. Routing, DRC,
LVS, antenna, power, IR, crossings, the clock tree and the equivalence of the
final netlist with the RTL were not checked, nor the own checks other than
the scan flush. The floorplan check and the equivalence proof of the placed
netlist still see the first stitch, which is unchanged.

Setup before the repair at global route read -380.5 ps against -199.2 ps in
the layout of record, and -51.0 ps after it against -87.0 ps. The worst path
before that repair is functional (``u_record.head[42]`` to
``u_compare.result_addr_ok``, an ``AND4x1`` driving 49.3 fF at a slew of
647 ps). Why it is longer than in the layout of record was not traced.

The new stage was also run alone on a later ``8_cts.odb`` from the clock
tree work. It stitched the 40 chains (36 to 568 flops) with 2,431 shift paths
between leaves, but the flow was not taken further on that tree.
