First placement of the 32-entry netlist
=======================================

The first run took the 32-entry netlist through floorplan, grid, scan swap,
global placement, stitch, port buffers and design repair, and detailed
placement, with no regions and no setup repair:

::

    make place PNR_NETLIST=build/synth/depth32/hie.v PNR_DIR=build/pnr/depth32

It stopped in the floorplan stage on the committed constraints, which give
the reset pins a ``set_max_delay`` but no input delay:

::

    Warning: There are 3 input ports missing set_input_delay.
    Warning: There are 3 unconstrained endpoints.
      u_ahb_reset.capture$_DFF_P_/D
      u_core_reset.capture$_DFF_P_/D
      u_sensor_reset.capture$_DFF_P_/D

The run went on with a scratch copy of the constraints that adds
``set_input_delay 0`` on ``rst_n``, ``hresetn`` and ``sns_rst_n`` in their own
clocks. The whole flow then took 2 minutes on four threads.

At SS with ideal clocks the worst path ran from ``scan_en`` to the SE pins:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_through.tbus_out[241]$_DFF_P_
                          400.0  400.0 v input external delay
                                1176.0   data arrival time
                                -284.4   slack (VIOLATED)

The layout leaves ``scan_en`` free, so that the shift paths are timed and get
hold repair, and the SDC gives it an input delay of 400 ps on ``clk``. Its
path is then timed at 1 GHz through a tree of 20,000 loads, which the
placer had built from 30 inverters in SLVT. The next paths were logic:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - logic (ps)
     - gates
   * - ``u_compare.fetch_row`` to ``u_compare.mismatch_q``
     - -235
     - 616
     - 15
   * - ``u_record.head`` to ``u_compare.result_addr_ok``
     - -200
     - 497
     - 14
   * - ``u_pool.count_after`` to ``u_pool.slots``
     - -171
     - 912
     - 21
   * - ``u_tracker.phase`` to ``u_tracker.response_data``
     - -156
     - 560
     - 18
   * - ``rec_addr`` to ``u_record.head``
     - -136
     - 101
     - 2, over 187 um
   * - ``u_through.tbus_out`` to ``tbus_out``
     - -119
     - 27
     - 1, over 281 um
   * - ``u_ingest.head`` to ``u_crc.state``
     - -99
     - 464
     - 10
   * - ``cmd_hdr`` to ``u_ingest.head``
     - -81
     - 71
     - 1, over 172 um

Two kinds were the floorplan's: the through-bus stages and the command
registers stood far from their pins. The next runs held them to regions and
added setup repair. ``scan_en`` needs a multicycle of 10 cycles of ``clk``
for setup and 9 for hold in the layout's branch of ``constraints/func.sdc``,
where sign-off does not read it. The logic paths are reported to the RTL
owners.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS at SS
     - -284.4 ps, -120.1 ns
   * - hold WNS, TNS at FF
     - -6.4 ps, -0.58 ns
   * - global route overflow
     - 964 tracks over the adjusted capacity at 952 gcell edges, none over
       the real one

Not checked: the clock tree, routing and extraction.
