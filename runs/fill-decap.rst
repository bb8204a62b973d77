Decap fill
==========

The layout of the first whole sign-off run (``runs/signoff-first.rst``) was
filled with ``FILLER`` and ``FILLERxp5`` cells alone: 1,538,907 of them, a
final database of 673 MB and a DEF of 327 MB. The sign-off command sizes the
memory of each tool run on the routed layout from its own database, built
from that DEF (517 MB), and let one such run go at a time, so the whole run
took 4 h 59 min.

Fix
---

The fill stage now offers ``DECAPx10``, ``x6``, ``x4``, ``x2`` and ``x1`` in
each flavour ahead of the two fillers (``flow/fill.tcl``), so that each gap
takes few, wide cells, and the final netlist leaves the decap cells out as it
does the fillers and taps (``flow/final.tcl``). Decap cells hold no signal
pin and have no Liberty view; the sign-off command counts them with the
fill.

Results
-------

Run ``build/p2``: the frozen netlist with the committed flow and the port
regions of ``runs/port-registers.rst``, then ``signoff run signoff/hie.toml
-D pnr=build/p2/pnr --only routing,drc,lvs,power,ir,antenna -j 4``.

.. list-table::
   :header-rows: 1

   * - figure
     - fillers alone (``runs/signoff-first.rst``)
     - decap first (``build/p2``)
   * - fill cells
     - 1,538,907
     - 222,170 (161,391 decap, 60,779 filler)
   * - final database, DEF, GDS
     - 673 MB, 327 MB, 337 MB
     - 378 MB, 222 MB, 254 MB
   * - drc
     - pass, 0 markers in judged rules, 194,011 stock
     - pass, 0 markers in judged rules, 193,477 stock
   * - lvs, routing
     - pass, pass
     - pass (7 of 7), pass (5 of 5, 0 violations)
   * - power
     - 114.2 mW, leakage 3.0 mW
     - 115.2 mW, leakage 3.1 mW
   * - static IR drop
     - 1.58% (11.1 mV)
     - 1.43% (10.0 mV)

::

    [INFO DPL-0001] Placed 222170 filler instances.
    fill: 1152 row heights, 0 not covered end to end
    PASS  drc          3 of 3 items passed, 3997 s
            note: 193477 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 2261 s

The five checks took 4,002 s together on four jobs, the DRC the longest of
them. The run time of a whole sign-off run with this fill is measured by the
next whole run.

Not checked: the decap cells' own capacitance does not enter the static drop
analysis, which has no decoupling model; the drop fell because the layout
differs, not because of the decaps.
