Failure checks of the flow through global placement
=====================================================

The flow through global placement must stop on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro and an unconnected supply.
Each fault was planted once in a scratch copy under ``build/own/neg`` and the
stage that reads it was run on the netlist of ``build/own/synth`` (32 tracker
entries, 86,959 cells, 21,264 registers). None of the faulty copies is part of
the repository. The same netlist with the committed files placed in 3 min 45 s
on four threads (``build/own/pnr``, setup WNS +38.5 ps, hold WNS -3.9 ps at
FF), so each stop below is due to its fault alone.

Every fault stopped the flow in the first stage that reads the faulty input,
within 2 to 9 s. No fault went through, and the flow was not changed. The
layout tool's own closing lines for each run are kept in
``tools/logs/flow-negative-checks.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - stopped in
     - by
   * - ``unconstrained``
     - probe port budget left out
     - floorplan, ``check_setup``
     - 45 unconstrained endpoints, the first ``prb_data[0]``
   * - ``no_match``
     - false path from a port that does not exist
     - floorplan, reading the constraints
     - no port ``scan_enable``
   * - ``macro_r90``
     - pointer macro of bank 0 turned R90
     - floorplan, ``place_macro``
     - MPL-0036
   * - ``macro_r180``
     - bucket macro of bank 5 turned R180
     - floorplan, the flow's macro check
     - ``is turned R180``
   * - ``macro_grid``
     - key buffer 0.004 um off the site grid
     - floorplan, the flow's macro check
     - ``is off the site grid``
   * - ``supply_pin``
     - sensor ground pin named ``VSSA``, on no net
     - floorplan, the supply pin check of every saved stage
     - ``1 supply pins are not connected``
   * - ``supply_grid``
     - sensor grid without its M5 to M6 connection
     - power grid, ``pdngen``
     - PDN-0232, PDN-0233
   * - ``supply_float``
     - no sensor grid at all
     - power grid, ``check_power_grid``
     - PSM-0039, PSM-0069

Constraints
-----------

Both constraint faults went into copies of ``constraints/func.sdc`` and
``constraints/hie.sdc`` under ``build/own/neg/NAME/constraints``, and the
floorplan stage read them through ``PNR_SDC``::

    make floorplan -o build/own/synth/hie.v SYNTH_DIR=build/own/synth \
        PNR_DIR=build/own/neg/unconstrained/pnr \
        PNR_SDC="build/own/neg/unconstrained/constraints/func.sdc flow/place.sdc"

For ``unconstrained`` this line was deleted from the copy of ``hie.sdc``::

    port_budget $core 400 {prb_ready} {prb_valid prb_data*}

The floorplan stage stopped at ``check_setup``, line 8 of
``flow/floorplan.tcl``, which listed ``prb_valid`` and ``prb_data[0]`` to
``prb_data[43]`` as unconstrained endpoints. The reserved bits 63 to 44 are
constant and are no endpoints.

For ``no_match`` these lines were added to the copy of ``hie.sdc``::

    # scan enable is quasi-static
    set_false_path -from [get_ports scan_enable]

The stage stopped on line 100 of that copy, where ``get_ports`` found no port
``scan_enable`` and named ``scan_en`` as the nearest.

Macros
------

The macro faults were planted in the generated ``floorplan_generated.tcl`` of
each scratch layout folder after ``make`` had written it, so that the floorplan
stage read the changed placement::

    make -o build/own/synth/hie.v SYNTH_DIR=build/own/synth PNR_DIR=build/own/neg/macro_r90/pnr \
        build/own/neg/macro_r90/pnr/floorplan/floorplan_generated.tcl
    (edit the file)
    make floorplan -o build/own/synth/hie.v SYNTH_DIR=build/own/synth PNR_DIR=build/own/neg/macro_r90/pnr

.. list-table::
   :header-rows: 1

   * - run
     - changed line
   * - ``macro_r90``
     - ``place_macro -macro_name {g_bank[0].u_bank.u_pointer.u_macro} -location {20.196 32.400} -orientation R90 -exact``
   * - ``macro_r180``
     - ``place_macro -macro_name {g_bank[5].u_bank.u_bucket.u_macro} -location {276.264 200.880} -orientation R180 -exact``
   * - ``macro_grid``
     - ``place_macro -macro_name {u_key_buffer.u_ram.u_macro} -location {208.552 32.400} -orientation R0 -exact``

A right-angle turn is refused by ``place_macro`` itself::

    [ERROR MPL-0036] Orientation R90 specified for macro g_bank\[0\].u_bank.u_pointer.u_macro is a right angle rotation. Snapping is not possible.

The flow's own macro check in ``flow/floorplan.tcl`` was therefore tried with
R180, which ``place_macro`` accepts, and with an offset of 0.004 um from the
planned x of 208.548 um::

    Error: floorplan.tcl, 43 macro g_bank\[5\].u_bank.u_bucket.u_macro is turned R180
    Error: floorplan.tcl, 43 macro u_key_buffer.u_ram.u_macro is off the site grid

Supplies
--------

``supply_pin`` gave the floorplan stage a copy of the sensor LEF whose ground
pin is named ``VSSA``, through ``SENSOR_LEF``::

    sed 's/^  PIN VSS$/  PIN VSSA/; s/^  END VSS$/  END VSSA/' \
        macros/thermal_sensor/thermal_sensor.lef > build/own/neg/supply_pin/thermal_sensor.lef
    make floorplan -o build/own/synth/hie.v SYNTH_DIR=build/own/synth \
        PNR_DIR=build/own/neg/supply_pin/pnr SENSOR_LEF=build/own/neg/supply_pin/thermal_sensor.lef

The global connection matches ``^VSS$`` only, so the pin stayed on no net,
and the check that ``save_stage`` makes before every database is written
stopped the stage::

    Error: floorplan.tcl, 75 1 supply pins are not connected, such as u_sensor/VSSA

The two grid faults went into copies of ``flow/`` under
``build/own/neg/NAME/flow``. The power grid stage of such a copy was run by
hand with the environment that ``tools/pnr.mk`` gives it, on the floorplan
database of ``build/own/pnr``. ``supply_grid`` deleted one line of
``pdn.tcl``::

    add_pdn_connect -grid sensor -layers {M5 M6}

which leaves the sensor's grid empty, and ``pdngen`` stopped::

    [ERROR PDN-0232] The grid "sensor - u_sensor" (Instance) does not contain any shapes or vias.
    [ERROR PDN-0233] Failed to generate full power grid.

``supply_float`` deleted the sensor grid as a whole, so that the sensor's M5
supply stripes are on their nets but touch no strap. The grid was built, and
the connectivity check that follows it in ``pdn.tcl`` stopped the stage::

    [WARNING PSM-0039] Unconnected instance u_sensor/VDD at location (183.252um, 158.390um).
    [ERROR PSM-0069] Check connectivity failed on VDD.
    Error: pdn.tcl, 33 PSM-0069

Not tried
---------

Each fault entered at the first stage that reads it. Later stages repeat
most of these checks: the supply pin check at every save, ``check_setup`` in
global placement, the clocked and timed checks at the end of every stage, and
the whole-grid check after the scan swap and detailed placement. A fault that
first appears in a later stage, such as a cell that repair adds without
supplies, was not planted. An SRAM cut off from the grid was not tried separately from
the sensor; it goes through the same ``check_power_grid``.
