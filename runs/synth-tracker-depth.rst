Tracker depth from the first full synthesis
===========================================

The first synthesis of the complete RTL sized the tracker. The plan planned 48
entries and accepts 32 to 64, and the depth is to come nearest 50,000 cells.
Both runs used the SS libraries in RVT, LVT and SLVT, the functional
constraints and four threads:

::

    make -f tools/synth.mk synth SYNTH_DIR=build/synth/depth48 TRACKER_DEPTH=48
    make -f tools/synth.mk synth SYNTH_DIR=build/synth/depth32 TRACKER_DEPTH=32

Synthesis reported for 48 entries:

::

    Note: [FLOW-040] 106677 cells, 25671 of them registers, area 62347.7; the clock
    of 1000 ps is met with 3 ps to spare, by an estimate of the layout

and for 32 entries:

::

    Note: [FLOW-040] 84820 cells, 20374 of them registers, area 58786.2; the clock
    of 1000 ps is met with 6 ps to spare, by an estimate of the layout

.. list-table::
   :header-rows: 1

   * - depth
     - standard cells
     - registers
     - standard-cell area (um2)
     - SLVT share
     - slack by estimate (ps)
   * - 48
     - 106,657
     - 25,671
     - 16,676
     - 5.3%
     - +3
   * - 32
     - 84,800
     - 20,374
     - 13,114
     - 3.7%
     - +6

Each entry costs about 1,370 cells, 331 of them flip-flops, and the design
without a tracker is about 41,000 cells. Every depth that the plan accepts is
therefore well above 50,000 cells, and 32 comes nearest. A depth of 64 would
give about 128,000 cells by the same count and was not run.

The depth is set to 32. This also keeps the scan chains within their limit:
the 34 chains on ``clk`` hold at most 20,400 flops, and 32 entries leave
about 20,150 flops on ``clk``, against about 25,450 at 48 entries.

The standard-cell area is about twice the plan's estimate of 6,000 to 7,500
um2, so the core at 52% utilization grows from about 100,000 to about
113,000 um2 with the 45,672 um2 of macros and the sensor.

Not checked here: the slack rests on the synthesis estimate with buffers left
to the layout. With ideal wires and no buffering, the timing report of the
32-entry netlist reads -260 ps on nets of 50 loads and more, which the layout
buffers. Hold is not timed in synthesis.
