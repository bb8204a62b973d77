Port registers along their pins
===============================

On the layout of record (whole sign-off run on a clean clone of cc895ef,
``runs/signoff-first.rst``), ``port_registers`` found 263 port and register
pairs beyond their bound. The fill stream's skid registers stood in the
channel of the east banks 4 and 5, spread from y = 33 to 229 um, and the
record head and its spare register in the centre band, up to 220 um from the
record pins. Only the command registers and the through-bus stages were held
to regions; the other port units were placed freely, because regions over
whole strips had cost 190 to 800 ps of setup in an early placement with
scratch constraints (``runs/place-regions.rst``).

Fix
---

Each port unit's registers are now held to an inclusive region in its strip
along its own pins (``flow/floorplan.toml``, ``[[regions]]``): the fill and
spill skids, the record head and spare, and the probe output in the east
strip, the response queue in the west strip. The east boxes stand 0.5 um
beyond their pins so that they do not overlap.

Two runs went another way for the record unit, whose head feeds the key
compare in the centre. A box that reached 150 um in from the east edge drew
its registers to its west end, toward the compare, and 97 pairs stayed beyond
the bound (worst ``rec_data[120]`` to ``u_record.head[164]``, 230.8 um). At
110 um every pair met its bound on the frozen netlist, but with the fixed
RTL and the clock tree of ``runs/clock-tree-closure.rst`` the registers lay
in the channels of the east banks and in the slivers beside their bucket
macros, and the tree reached them late: ``u_record.head[150]`` at 511.4 ps
against 339.4 ps for ``u_compare.mismatch_q`` (late latencies of the flow's
final report), where the layout with the unit free had its latest register
at 391.2 ps. Held to the strip, the unit's registers sit together and the
tree reaches them with the rest.

Results
-------

Runs with the committed flow and four threads: ``build/p2`` on the frozen
netlist with the record box 110 um deep, and ``build/r3`` on the netlist of
the fixed RTL with the clock tree of ``runs/clock-tree-closure.rst`` and the
committed regions.

.. list-table::
   :header-rows: 1

   * - group
     - bound (um)
     - layout of record: misses, worst (um)
     - records 150 um deep, placed
     - records 110 um deep (``p2``), routed
     - committed (``r3``), routed
   * - fill
     - 192.9
     - 127, 299.4
     - 0, 82.1
     - 0, 81.5
     - 0, 81.5
   * - records
     - 192.9
     - 117, 242.4
     - 97, 230.8
     - 0, 182.7
     - 0, 101.2
   * - spill
     - 192.9
     - 18, 247.0
     - 0, 81.0
     - 0, 81.0
     - 0, 81.0
   * - responses
     - 228.6
     - 1, 327.2
     - 0, 58.0
     - 0, 58.8
     - 0, 56.2
   * - probes
     - 264.3
     - 0, 175.3
     - 0, 253.3
     - 0, 50.3
     - 0, 49.8
   * - commands, AHB, through-bus
     -
     - 0
     - 0
     - 0
     - 0

::

    port_registers: PASS, 3298 port and register pairs within their bounds

Worst slack by the flow's final extraction (setup at SS, hold at FF): the
layout of record +6.1 and +10.7 ps; ``p2`` +14.9 and +4.4 ps; on the fixed
RTL with the tree of ``runs/clock-tree-closure.rst`` and the scan order of
``runs/scan-order.rst``, +25.9 and +10.4 ps with the units free, +9.6 and
+11.0 ps with the record box 110 um deep, and +4.0 and +7.4 ps with the
committed regions (``r3``). The whole sign-off run gives the figures of
record.

Not checked: sign-off's timing was not run on ``r3`` apart from the whole
run; the regions' cost in setup slack (about 20 ps against the units free)
was not traced path by path.
