Area and power baseline of release 1.0
======================================

Release 1.0 holds 87,623 standard cells after synthesis (13,568.3 um2) and
117,113 in the final database (18,418.6 um2), fill, decap and tap cells aside.
These are the figures that the power and area work of release 1.1 starts
from. Every figure below was measured on the clean-clone build of the release
(``build/`` of that clone) and nothing was rebuilt.

The counts come from ``runs/area_power_baseline.py``, which reads the stage
databases through ``runs/stage_cells.tcl`` (one list of cells, masters and
areas a database, written by the layout tool), the final netlist, the
sign-off report, its per-instance power at TT and its activity file::

    python3 runs/area_power_baseline.py BUILD --lists LISTS --layout-tool "TOOL" \
        --platform $PLATFORM_DIR --sensor-lef macros/thermal_sensor/thermal_sensor.lef

``BUILD`` is the build folder with ``pnr/``, ``synth/`` and ``signoff-full/``,
``LISTS`` a folder for the stage lists, and ``TOOL`` the layout tool's command
as ``tools/README.rst`` names it (needed only where a list is missing or older
than its database). A run takes about 30 seconds. The repair cells on shift
paths are those of ``runs/repair_cells.py`` on ``pnr/hie_final.v``.

Cells added after synthesis
---------------------------

A cell's cause is read from the name that its step gave it (``clkbuf``,
``hold``, ``rebuffer``, ``remap``, ``load_slew``, ``input``, ``output``), from
the ``_N`` suffix of the clock gate copies, and from the master for registers
and ties. The stage is the first database in which the instance appears.
Counts and areas are those of the final database, after all resizing.

.. list-table:: Cells by cause, final database
   :header-rows: 1

   * - cause
     - cells
     - area (um2)
     - added in (cells)
   * - scan swap, 21,260 flops to scan flops (6 reset synchronizer flops kept)
     - 0
     - +1,549.9
     - ``3_scan``
   * - clock tree (``clkbuf`` 1,511, ``clkbuf_leaf`` 886)
     - 2,397
     - 594.7
     - ``8_cts``
   * - clock gate copies (beyond the RTL's 100)
     - 2,445
     - 641.7
     - ``8_cts``
   * - hold (``hold``)
     - 3,714
     - 302.8
     - ``9_repair`` 2,785, ``10_grt`` 251, ``11_route`` 678
   * - repair buffers and inverters (``rebuffer``)
     - 18,798
     - 1,434.2
     - ``4_gpl`` 13,583, ``6_resize`` 2,858, ``7_dpl`` 617, ``10_grt`` 1,740
   * - restructured logic (``remap``)
     - 2,100
     - 222.7
     - ``6_resize`` 850, ``7_dpl`` 205, ``9_repair`` 688, ``10_grt`` 357
   * - slew, capacitance and fanout (``load_slew``)
     - 1,231
     - 127.0
     - ``6_resize`` 621, ``9_repair`` 543, ``10_grt`` 67
   * - input port buffers (``input``)
     - 846
     - 62.7
     - ``6_resize``
   * - output port buffers (``output``)
     - 584
     - 42.6
     - ``6_resize``
   * - ties
     - 3
     - 0.1
     - ``6_resize``
   * - synthesized logic removed or replaced
     - -2,628
     - -128.0
     - ``4_gpl`` 715, ``6_resize`` 1,164, other stages 749
   * - all, against synthesis
     - +29,490
     - +4,850.3
     -

The rows add up to the final figures of the sign-off report (placed_cells
117,113, cell_area_um2 18,418.6) to within 0.2 um2 of rounding. The
synthesized logic fell from 66,256 to 63,628 cells (7,340.0 to 7,212.0 um2),
because the repair replaced its cones with ``remap`` cells and removed 715 of
its buffers and inverters in global placement.

Global placement added 19,070 ``rebuffer`` cells (11,493 inverters, 7,529
buffers, 48 clock inverters), before any timing repair stage ran. They come
from the placer's own timing-driven passes, which run the repair of slew,
capacitance and fanout, so they are not setup repair even though they carry
the same name as the later setup buffers::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 1261.141 um^2 (+8.85%)
    [INFO GPL-0107] Timing-driven: repair_design delta area: 161.255 um^2 (+1.04%)
    [INFO GPL-1013] Total timing-driven delta area: 1422.40 (+9.99%)

13,583 of them remain in the final database. The stage's cell area grew by
1,432.1 um2 (1,416.5 um2 of ``rebuffer`` cells and 15.6 um2 of resized logic),
9.7 um2 more than GPL-1013 states. That difference was not traced.

Of the 25,488 repair buffers and inverters of the release (the ``hold``,
``rebuffer``, ``load_slew``, ``input`` and ``output`` cells and 316 ``remap``
inverters), 1,119 lie on shift paths and 850 of those are hold buffers. The
layout tool's cell report gives 13,113 repair buffers and 12,376 repair
inverters (25,489). The one extra is ``rebuffer18712``, which drives nothing,
so ``runs/repair_cells.py`` does not count it.

The release does not have the 1,878 clock gates of run 2 in
``runs/clock-tree-closure.rst``, which copied the gates on an earlier
placement. Its database has 2,545 (the RTL's 100 and 2,445 copies, ``clock
gates: 2445 copies`` in the tree stage's log), 667 more.

Nets that drew the most repair cells
------------------------------------

Each repair cell was followed up through every buffer and inverter to its root
net and the cell that drives it. The sinks of a root are the pins that it
reaches through buffers and inverters.

.. list-table:: Top root nets
   :header-rows: 1

   * - root net (driver)
     - sinks
     - repair cells
     - area (um2)
   * - ``scan_en`` (port)
     - 23,805 SE pins
     - 1,516
     - 163.2
   * - ``u_core_reset.rst_out_n`` (synchronous core reset)
     - 1,391
     - 124
     - 9.4
   * - 8 decodes of ``u_record.head`` (record id to tracker entry select)
     - 274 to 520
     - 440
     - 40.5
   * - 112 load enables of ungated enable registers, over 64 sinks
     - 65 to 496
     - 1,123
     - 90.7
   * - 158 load enables, 64 sinks or fewer
     - 1 to 64
     - 341
     - 20.7
   * - clock nets
     -
     - 0
     - 0

The ``scan_en`` tree has 1,444 ``rebuffer`` cells, 71 ``load_slew`` cells and
one port buffer. 1,332 of them were added in global placement, so the net was
buffered there by the ordinary repair, as any data net is, and the final
stage reports ``scan_en reaches 23805 of 23805 SE pins over 1516 buffers, at
most 48 loads a net``. The decodes of ``u_record.head`` are the selects of the
record return's compare across the 32 tracker entries (``u_record.head[42]``
to ``u_compare.result_match`` is also the worst path of synthesis), and each
drives up to 520 pins of OA332 and OA22 cells. The load enables of the bank
row registers (``g_bank[*].u_bank.row``, 128 registers a bank) drive up to 256
pins and drew 5 to 22 cells each.

Synthesis maps 9,251 of the ungated registers as enable registers with a
multiplexer at D. The enable of each was taken as the root net, among the
inputs of the cell at its D pin, that the most such registers share, resets
aside. This is a heuristic and was checked by hand only on the nets listed
above. It finds 541 enable nets. Of these, 8 nets with over 256 sinks hold
1,273 registers, 48 nets of 128 to 256 sinks hold 3,833, 56 of 65 to 127 hold
2,092 and 429 smaller ones hold 2,053. No load enable reaches 520 pins. The
widest is ``u_record.head``'s at 496, and the 520-pin nets are the record
decodes above.

.. list-table:: Repair cells by the sink count of their root net
   :header-rows: 1

   * - sinks
     - root nets
     - repair cells
     - area (um2)
     - of them rebuffer
     - of them hold
   * - 1
     - 1,804
     - 3,279
     - 258.9
     - 1,053
     - 1,735
   * - 2 to 4
     - 3,704
     - 6,453
     - 480.2
     - 3,429
     - 1,412
   * - 5 to 16
     - 2,414
     - 4,059
     - 256.3
     - 3,338
     - 525
   * - 17 to 64
     - 1,473
     - 5,045
     - 399.8
     - 4,548
     - 27
   * - 65 to 256
     - 725
     - 4,412
     - 366.1
     - 4,289
     - 13
   * - over 256
     - 20
     - 2,241
     - 227.1
     - 2,141
     - 2
   * - all
     - 10,140
     - 25,489
     - 1,988.4
     - 18,798
     - 3,714

The nets of over 64 sinks drew 6,653 cells (593.2 um2), of which ``scan_en``,
the core reset and the record decodes are 2,080. Most repair cells sit on
nets of 64 sinks or fewer (18,836 cells, 1,395.2 um2). 3,147 of the 3,714 hold buffers are on
nets of one to four sinks.

Clock gates
-----------

Every one of the 2,545 clock gates takes its clock from the ``clk`` tree, and
none lies under another gate. The registers behind each gate were counted
through the tree buffers that follow it (1,335 of the 2,397 tree buffers sit
behind a gate).

.. list-table:: Gates by the registers that they clock
   :header-rows: 1

   * - registers
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 11
     - 13
     - 14
     - 16
     - 17
     - 22
   * - gates
     - 691
     - 421
     - 420
     - 136
     - 237
     - 199
     - 94
     - 85
     - 51
     - 105
     - 26
     - 10
     - 40
     - 22
     - 8

10,336 registers sit behind a gate, 4.1 a gate on average, and 1,532 gates
(60%) clock three registers or fewer. 10,930 registers take their clock
straight from a tree (10,701 on ``clk``, 191 on ``hclk`` and 38 on
``sns_clk``), as do the 19 SRAM clock pins. Of the ungated registers 9,251
are enable registers and 1,679 have no enable. Behind the gates, 10,048 are
plain and 288 keep an enable.

.. list-table:: Ungated registers by unit
   :header-rows: 1

   * - unit
     - registers
   * - ``g_bank[0]`` to ``g_bank[7]``
     - 5,200
   * - ``u_spill``
     - 1,255
   * - ``u_tracker``
     - 1,172
   * - ``u_pool``
     - 883
   * - ``u_through`` (no enable, by the specification)
     - 530
   * - ``u_ingest``
     - 433
   * - ``u_record``
     - 356
   * - ``u_csr``
     - 321
   * - ``u_bridge``, ``u_response``, ``u_crc``, ``u_probe``
     - 153, 130, 128, 108
   * - ``u_ahb``, ``u_sensor_if``, ``u_fields``, ``u_compare``
     - 78, 70, 69, 38
   * - reset synchronizers
     - 6

Sign-off gives a mean ``clk`` arrival at the registers (clock_latency_ns) of
360.3 ps at SS, 271.9 ps at TT and 222.2 ps at FF, a skew (clock_skew_ns) of
41.5 ps, a port skew of 18.0 ps and a largest clock slew of 41.6 ps. The tree
stage reported ``Latency 355.9 - 386.3 ps, skew 30.5 ps`` for ``clk``, with
2,184 leaf buffers and a depth of 10 to 13.

Power at TT on the workload
---------------------------

Sign-off gives 120.019 mW on the workload (6,009 ns, mode func, corner TT).
The per-instance table ``power/instances.tsv`` sums to 98.119 mW, and the
difference is exactly the locked per-macro figures, 21.900 mW (9 x 1.2 mW per
2048x39, 9 x 1.0 per 256x128, 1 x 1.8 per 256x256 and 0.3 for the sensor).
Note that the sensor's 0.3 mW already stands in the table, as the leakage of
its own Liberty view, so the report's total counts it twice. The SRAMs are
likewise counted both by their Liberty views (54.0 mW) and by the locked
figures (21.6 mW).

.. list-table:: Power by group
   :header-rows: 1

   * - group
     - instances
     - power (mW)
   * - SRAM 256x128 (Liberty, 2.824 to 2.853 each)
     - 9
     - 25.563
   * - SRAM 2048x39 (Liberty, 2.819 to 2.831 each)
     - 9
     - 25.430
   * - SRAM 256x256 (Liberty)
     - 1
     - 3.021
   * - locked macro figures
     - 20
     - 21.900
   * - sensor (Liberty)
     - 1
     - 0.300
   * - registers behind a gate
     - 10,336
     - 2.088
   * - registers from a tree
     - 10,930
     - 13.851
   * - clock tree buffers (``clkbuf_leaf`` 10.410, ``clkbuf`` 2.107)
     - 2,397
     - 12.517
   * - clock gates (RTL 0.039, copies 0.927)
     - 2,545
     - 0.966
   * - synthesized logic and ties
     - 63,632
     - 5.037
   * - ``rebuffer``
     - 18,798
     - 6.228
   * - ``load_slew``, ``hold``, ``remap``
     - 1,231, 3,714, 2,100
     - 0.747, 0.712, 0.665
   * - ``input``, ``output``
     - 846, 584
     - 0.601, 0.391
   * - all
     -
     - 120.019

The report's own split agrees with these groups. Its clock_power_mw (13.484)
is the tree and the gates, sequential_power_mw (15.939) the registers,
combinational_power_mw (14.381) the synthesized logic and the repair cells
(9.344 mW of it repair), and macro_power_mw (76.215) the SRAMs, the sensor
and the locked figures. Leakage is 2.992 mW, of which 2.449 mW is the
SRAMs' (0.129 each), 0.300 the sensor's and 0.243 the standard cells'.

Registers from a tree draw 1.27 uW each and those behind a gate 0.20 uW. The
tree buffers above the ungated registers and the gates' clock pins carry
nearly all of the tree's power, and the 1,335 buffers behind gates draw only
0.243 mW.

The SRAM views charge 1.345 pJ on each edge of the clock pin, 2.69 mW an
instance at 1 GHz, whatever the enable does. Their power therefore does not
follow the access rates below, which are the share of the workload with
``ce_in`` high in ``activity/activity.tcl``.

.. list-table:: SRAM enable rates
   :header-rows: 1

   * - kind
     - instances
     - ``ce_in`` high, least to most
     - mean
   * - 256x128 (buckets)
     - 9
     - 0.67% (pool) to 6.77% (bank 7)
     - 4.12%
   * - 2048x39 (pointers)
     - 9
     - 0.13% (pool) to 3.88% (bank 5)
     - 2.77%
   * - 256x256 (key buffer)
     - 1
     - 64.47%
     - 64.47%

The SRAM views are typical-only, so their power figures are estimates.

Largest causes
--------------

The largest measured causes and the figures at stake are these:

- The 10,930 registers clocked straight from the tree draw 13.85 mW, against
  2.09 mW for the 10,336 behind gates. 9,251 of them are enable registers with
  a multiplexer at D, mostly in the banks, the spill engine, the tracker and
  the pool.
- The clock tree draws 12.52 mW and the gates 0.97 mW. The 2,445 gate copies
  add 641.7 um2 and 2,545 gate clock pins to the tree, and 60% of the gates
  clock three registers or fewer.
- The SRAMs draw 54.0 mW by their views, all of it on the clock pin, while
  their enables are high 0.1% to 6.8% of the time (the key buffer 64%).
- Repair adds 25,488 buffers and inverters (1,988 um2), and the repair
  cells with the ``remap`` logic draw 9.34 mW. Global placement added 19,070
  ``rebuffer`` cells, of which 13,583 remain. ``scan_en``
  is the largest single root (1,516 cells, 163 um2), buffered as an ordinary
  net. The core reset drew 124 cells, the record decodes 440 and the load
  enables 1,464. The greater part, 18,836 cells, sits on nets of 64 sinks or
  fewer.
- The scan swap adds 1,549.9 um2 to the registers.

Not checked
-----------

The load enables were found by a heuristic on the final netlist and were not
matched against the synthesis netlist's enable nets. The 9.7 um2 between the
placer's GPL-1013 figure and the stage's cell area was not traced. The power
figures are those of sign-off's run, whose activity comes from a simulation
without cell delays, so glitch power is left out. Nothing was rebuilt or
timed again.
