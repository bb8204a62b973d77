Release 1.2 change: a metal-only ECO on release 1.1
===================================================

Release 1.2 answers ERROR to a write of ``HASH_SEED_LO``, ``HASH_SEED_HI`` or
``HASH_FIELDS`` while ``CTRL.ENABLE`` is 1, where release 1.1 answered OKAY
(``doc/interface.rst``, Registers). The write still has no effect. The
patches, scripts and make rules that this record names are those of commit
682404f, the release commit, which rebuilds the change. The tree has since
taken the change into its own RTL and testbench and no longer holds them. In the RTL
the next state of ``u_csr.reg_error`` gains one term:

::

    reg_error <= reg_req && (reg_addr > ERRORS || hash_write_refused);
    hash_write_refused = reg_write && enable
        && (reg_addr == HASH_SEED_LO || reg_addr == HASH_SEED_HI || reg_addr == HASH_FIELDS);

Release 1.1 (de2256b) stays as it is. ``eco/rtl.patch`` and ``eco/tb.patch``
are applied to a copy in ``build/eco/src`` (``make eco-src``), and the
change is made on the final DEF that make rebuilds from the unchanged base
(``make eco``). Before any edit the make rule checks that this DEF has the
SHA-256 of release 1.1's release run (e60e3479...), and stops otherwise.

The cone of ``reg_error``
-------------------------

``runs/eco_cone.py`` prints the fan-in of the register's D pin back to
registers. In release 1.1's final netlist it is one AND3 of the address
decode ``reg_addr[5:3] == 3'b111`` and of ``reg_req`` qualified by the core
reset:

::

    u_csr.reg_error$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      _048521_ = AND3x1_ASAP7_75t_R _105340_/Y
        _030721_ = AND2x2_ASAP7_75t_R _087371_/Y            reg_addr[4] & reg_addr[5]
        _030029_ = INVx1_ASAP7_75t_R _086659_/Y             reg_addr[3]
        _038243_ = NOR2x1_ASAP7_75t_R _095144_/Y            reg_req & core reset released

The patched RTL synthesized as the base was (``build/eco/synth/hie.v``,
79,519 cells against 79,064) rebuilds the whole cone, 19 gates with an
AO331 for the three word addresses. Copying that cone would add cells, so
the change keeps the old cone and ORs the new term into it:

::

    reg_error.D = old | request_valid & write & enable & !addr[5] & addr[4] & (addr[3] | addr[2])

Six spare gates build it, with every input taken from a net that already
exists: a register's output or one of its inverted copies, in the polarity
that the gate needs, and only where the net's wires stay on M4 and below so
that routing it again leaves the upper masks alone (``flow/eco_route.tcl``).

.. list-table::
   :header-rows: 1

   * - new net
     - spare
     - function
   * - ``eco_write_enabled``
     - ``spare_nor2_37`` (NOR2x1)
     - ``reg_write`` and ``enable``, from the registers' QN nets
       ``_013316_`` and ``_013295_``
   * - ``eco_hash_page``
     - ``spare_nor2_36`` (NOR2x1)
     - ``!reg_addr[5] & reg_addr[4]``, from ``_030031_`` (true copy) and
       ``_000166_`` (QN)
   * - ``eco_hash_word``
     - ``spare_or2_23`` (OR2x2)
     - ``reg_addr[3] | reg_addr[2]``, from ``_030029_`` and ``_030028_``
   * - ``eco_hash_write``
     - ``spare_and2_26`` (AND2x2)
     - the two terms above
   * - ``eco_hash_request``
     - ``spare_and2_25`` (AND2x2)
     - the word term and ``_038243_``, the qualified request of the old cone
   * - ``eco_error_next``
     - ``spare_mux2_19`` (AO22x1)
     - ``hash_write & hash_request | old & old``, into ``reg_error``'s D

The ECO's final netlist then has this cone (23 gates, the reset buffers of
the qualified request included):

::

    u_csr.reg_error$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      eco_error_next = AO22x1_ASAP7_75t_R spare_mux2_19/Y
        eco_hash_write = AND2x2_ASAP7_75t_R spare_and2_26/Y
          eco_write_enabled = NOR2x1_ASAP7_75t_R spare_nor2_37/Y
          eco_hash_page = NOR2x1_ASAP7_75t_R spare_nor2_36/Y
        eco_hash_request = AND2x2_ASAP7_75t_R spare_and2_25/Y
          eco_hash_word = OR2x2_ASAP7_75t_R spare_or2_23/Y
          _038243_ = NOR2x1_ASAP7_75t_R _095144_/Y
        _048521_ = AND3x1_ASAP7_75t_R _105340_/Y            the old cone, on B1 and B2

No hold delay was needed, so no spare buffer or inverter pair was used.

Spares
------

``runs/eco_spares.py`` on the ECO's final DEF (distance between cell
origins, Manhattan):

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - x, y (um)
     - from ``u_csr.reg_error`` (um)
   * - ``spare_or2_23``
     - ``OR2x2_ASAP7_75t_R``
     - 164.592, 307.530
     - 2.54
   * - ``spare_nor2_37``
     - ``NOR2x1_ASAP7_75t_R``
     - 166.860, 307.800
     - 5.08
   * - ``spare_mux2_19``
     - ``AO22x1_ASAP7_75t_R``
     - 165.456, 293.760
     - 12.85
   * - ``spare_and2_25``
     - ``AND2x2_ASAP7_75t_R``
     - 164.268, 292.140
     - 13.28
   * - ``spare_and2_26``
     - ``AND2x2_ASAP7_75t_R``
     - 165.942, 293.760
     - 13.34
   * - ``spare_nor2_36``
     - ``NOR2x1_ASAP7_75t_R``
     - 164.754, 291.870
     - 14.04

They come from the tiles of the tie nets ``spare_tie_7_14`` and
``spare_tie_7_13``; the tile of ``reg_error`` had one NOR2 and one OR2 near
enough, and the rest came from the tile below it. 994 spares are left:
``nand2`` 130 of 130, ``nor2`` 108 of 110, ``and2`` 78 of 80, ``or2`` 69 of
70, ``xor2`` 50, ``aoi21`` 80, ``oai21`` 80, ``aoi22`` 60, ``oai22`` 50,
``mux2`` 59 of 60, ``inv`` 110, ``buf`` 80 and ``dff`` 40, each of all.

Routing
-------

Sixteen nets change their pins: the six new nets, eight existing nets that
gain spare inputs or, for ``_048521_``, lose the register's D pin, and the two
tie nets that lose the spares' inputs. ``flow/eco_route.tcl`` reads the base
DEF into a scratch design, makes the edits, removes the wires of those
sixteen nets (each had wires on M4 and below only) and turns every other
net into a special net with its wires as special wires, so that the router
can neither move nor reroute them. It then routes on M2 to M4:

::

    eco: 16 nets change their pins
    eco: 101560 nets held as special nets
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 162 um.

``flow/eco_splice.py`` puts the sixteen nets' entries of the scratch DEF into
a copy of the base DEF, the six new ones at the end, and stops if a
component differs, if another net of the scratch design has wires or if a
via lacks its definition. Every other line of the DEF is the base's.
``flow/eco_final.tcl`` reads the result: ``check_wiring`` 0 faults,
``detailed_route -check_only`` 0 violations, and the checks of the final
stage passed. The whole ECO took 58 s.

``runs/gds_layers.py`` compares the two GDS files layer by layer
(``make eco-masks``); vias are instances of via cells, so each placement that
differs counts on every layer of its cell:

::

    instances: 1958496 and 1958603, 241 differ
      VIA_VIA12: 58 placements differ, on 19/0 20/0 21/0
      VIA_VIA23: 101 placements differ, on 20/0 25/0 30/0
      VIA_VIA34: 82 placements differ, on 30/0 35/0 40/0
       layer name                  base   changed     xor    xor_um2   vias
        20/0 M2 drawing          520044    520064      72     0.3097    159
        30/0 M3 drawing          489245    489306      83     1.8611    183
        40/0 M4 drawing          238163    238200      39     1.1949     82
    layers that differ: 19/0 (M1) 20/0 (M2) 21/0 (V1) 25/0 (V2) 30/0 (M3) 35/0 (V3) 40/0 (M4)
    gds_layers: PASS

Seven masks change, M1 only through the landings of V1 vias, and no cell
instance differs.

.. image:: ../doc/layout_change_1.2.png
   :width: 640

The picture (``make eco-picture``) shows the sixteen changed nets over the
cells of the 32 x 30 um around ``u_csr.reg_error`` (x 150 to 182 um, y 284 to
314 um), with every other net hidden.

Timing of the changed paths
---------------------------

``flow/eco_final.tcl`` times the layout on the layout tool's extraction, as
the final stage of the flow does, and ``make eco-timing-base`` times the
base the same way. The worst path into ``reg_error`` at SS is the old one
(core reset to ``_105340_``), which now passes the AO22 as well. At FF the
worst hold path runs from ``reg_addr[3]`` through the old cone.

.. list-table::
   :header-rows: 1

   * - endpoint or net
     - setup at SS, 1.1 (ps)
     - setup at SS, 1.2 (ps)
     - hold at FF, 1.1 (ps)
     - hold at FF, 1.2 (ps)
   * - ``u_csr.reg_error`` D
     - +458.4
     - +346.0
     - +54.1
     - +81.8
   * - through ``_013295_`` (``enable``)
     - +263.7
     - +234.9
     - +33.4
     - +41.6
   * - through ``_013316_`` (``reg_write``)
     - +423.8
     - +404.4
     - +27.8
     - +34.2
   * - through ``_000166_`` (``reg_addr[4]``)
     - +374.9
     - +343.5
     - +40.0
     - +47.1
   * - through ``_038243_`` (qualified request)
     - +412.7
     - +346.0
     - +48.8
     - +54.1
   * - through the new nets, worst
     -
     - +346.0
     -
     - +81.8
   * - whole design
     - +46.5
     - +46.5
     - +12.8
     - +12.8

Sign-off's figures for the whole design are in the verdict below.

Sign-off of the change
----------------------

``signoff run signoff/hie_eco.toml -j 8 --record --out build/signoff-eco``
on this layout, with both patches, printed ``SIGNOFF PASS hie-eco: 29
passed; not applicable: antenna, rebuilt, levels, faults, record`` in 46 min
50 s, and wrote the 19 rows of ``hie-eco`` into ``runs/signoff.csv``, which
the ``record`` check of later runs compares with. The ``frozen`` check
compared the layout with the rebuilt release 1.1 final DEF:

.. list-table::
   :header-rows: 1

   * - item or figure
     - result
   * - ``base_layers``, ``pins``, ``pin_order``, ``outline``
     - 0 changes each
   * - wires, vias and fill of V4, M5, V5, M6, V6 and M7
     - 0 changes each
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 16 (goal at most 40)

``equiv`` proved the final netlist equal to the resynthesized netlist, and
``rtl`` to the patched RTL. Every goal of release 1.1 holds with the same
figures, since only sixteen short nets changed: 58.80 mW (at most 114.0),
clock 9.52 mW (at most 10.0), 16,603.5 um2 (at most 17,000), 99,377 placed
cells (at most 101,000), setup +52.2 ps at SS (at least +3.6) on
``u_csr.last_slots[1]`` to ``u_csr.slots_used[14]``, hold +12.3 ps at FF
(at least +8.3). ``synth_cells`` is 79,519, the resynthesized netlist's.

Checks of the scripts on bad inputs
-----------------------------------

Each was run once.

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - result
   * - make rule of the base check
     - ``ECO_BASE_SHA256`` of all zeros
     - ``eco: build/pnr/hie_final.def is not the final DEF of release 1.1``,
       exit 2, nothing edited
   * - ``flow/eco_splice.py``
     - the changed list without ``spare_tie_7_14``
     - ``1 nets outside the changed list have wires``, exit 1
   * - ``flow/eco_splice.py``
     - a scratch DEF with ``spare_tielo_7_13`` moved
     - ``1 cells differ from the base``, exit 1
   * - ``runs/gds_layers.py``
     - the ECO GDS with one M5 rectangle added
     - ``layers outside the allowed set differ: 50/0``, exit 1
   * - ``runs/views_compare.py``
     - the 1.2 views with the bad LEF of the view checks
     - ``abstract DIFFERS``, exit 1

Attempts and failures
---------------------

The first run of ``flow/eco_route.tcl`` under make stopped at the global
route, because the scratch design has no timing views and the layout tool
reports that (``GRT-0300``, ``GRT-0301``), which the make rules stop on. The
two messages are now let pass for that step alone (``tools/eco.mk``).

A whole sign-off run of ``hie-eco`` with the RTL patch and the release
testbench failed ``bench`` and ``gatesim`` in ``reset_core`` and
``registers`` (``write of b7743b66 to 014 answered 1``), as the release
testbench expects OKAY. Every other finished check passed, ``frozen``,
``equiv``, ``lvs``, ``drc`` and ``rtl`` among them. It was stopped in its
timing audits once the testbench patch was ready.
