Release 1.2's metal change
==========================

These are the scripts and patches of release 1.2's metal-only change on
release 1.1's layout (``runs/eco-1.2.rst``). The layouts built from the tree
no longer need them, and neither make nor CI reads this folder. They run at
commit 682404f, where they stand at these paths:

.. list-table::
   :header-rows: 1

   * - file here
     - path at 682404f
   * - ``apply.py``, ``rtl.patch``, ``tb.patch``
     - ``eco/``
   * - ``eco_final.tcl``, ``eco_route.tcl``, ``eco_splice.py``
     - ``flow/``
   * - ``hie_eco.toml``
     - ``signoff/``
   * - ``tools/release-1.2/eco.mk``
     - ``tools/eco.mk``

At that commit ``make eco``, ``make eco-views`` and ``make signoff`` rebuild
release 1.2 from release 1.1's layout.
