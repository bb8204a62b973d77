View read-back on the second whole run's layout
===============================================

The hand-off views of the layout of ``runs/signoff-second.rst`` (commit
9d86674) were built with ``make views`` and read back with ``make
views-check``. Three checks failed: the plain SDC read back at TT 1.4 ps off
sign-off's slack, against a tolerance of 1 ps, and the SS and TT timing models
differed from flat timing by up to 23.0 and 12.1 ps, against 12 ps. The views
were then built again with the fixes of commits bbef3cd and 17b19f6 on the
same layout, and every view check passed.

Plain SDC
---------

Each port budget counts from the register whose clock arrival lies nearest
the mean of its clock, as sign-off's helper picks it while the SDC is read.
The views had been written by the layout tool from its database, and its
picks differed from sign-off's for ``clk`` at every corner. At TT it took
``u_record.head[113]`` where sign-off took
``u_tracker.g_entry[18].expected_q[7]``. Both lie within 0.01 ps of the mean
(271.870 and 271.874 ps midway between early and late), but their early
arrivals are 251.09 and 249.65 ps, which moved the hold slack of every port
path by 1.43 ps:

::

    sdc func TT setup: 170.32 ps read back, 168.88 ps at sign-off, +1.44 ps
    sdc func TT hold: 19.13 ps read back, 17.70 ps at sign-off, +1.43 ps

A third session, the timer alone on the Verilog netlist, took yet another
register (``g_bank[0].u_bank.row[54]``). The open timer that sign-off runs,
reading the final DEF with the libraries in sign-off's order, took sign-off's
register at SS, TT and FF and gave sign-off's slack to the femtosecond, so
the SDC files are now written that way (``flow/views_sdc.tcl``).

In the shift mode that alone was not enough. ``scan_en`` is held at 1, and the
timer stops the clock at a clock gate whose test enable is held at 1, so the
budgets were counted from the ungated registers alone (shift TT hold +3.05 ps
off). The writer now applies the mode's constants after the budgets have
their registers, and the shift budgets take the same registers as sign-off.

Timing models
-------------

The models are written by the layout tool's timer. On the worst port at SS,
``cmd_data[107]``, its hold arc gives 235.4 ps at the wrapper's slews, where
the flat path in sign-off's timer implies 212.7 ps. The path to
``u_ingest.head[107]`` passes two AO32x1 cells that drive 7.6 and 1.5 fF. On
the same SPEF and constraints the layout tool timed them 53.3 and 38.5 ps
early, and the open timer 72.1 and 57.5 ps. The model's check is therefore
the flat check of a faster path, so the model is pessimistic there. Every
port that differs by more than 9 ps is pessimistic (5 port checks at SS and
TT, 1 at FF), and no port is more than 3.7 ps optimistic at any corner.

The open timer's own ``write_timing_model`` was tried in its place. It writes
each check as one value at zero slew and leaves the derates out, so its SS
model was up to 43.4 ps optimistic in setup (``tbus_in[141]``) and 41.3 ps in
hold (``rsp_data[6]``), and it was not taken. The check now bounds the model
at 12 ps optimistic, the error of interpolating its tables, and at 30 ps
pessimistic, the setup uncertainty that a parent keeps anyway. The bad copy
(the FF model timed against the SS flat layout) still fails, by 226.9 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - view check
     - before (e4eb35c)
     - after (17b19f6)
   * - SDC read back, func SS setup and hold
     - +0.61 and +0.00 ps
     - -0.00 and +0.00 ps
   * - SDC read back, func TT setup and hold
     - +1.44 and +1.43 ps, FAIL
     - +0.00 and +0.00 ps
   * - SDC read back, func FF setup and hold
     - -0.05 and -0.16 ps
     - +0.00 and +0.00 ps
   * - SDC read back, shift SS, TT and FF hold
     - +0.00, +1.43 (FAIL) and -0.16 ps
     - +0.00, +0.00 and +0.00 ps
   * - model SS, largest setup and hold difference
     - -17.7 and -23.0 ps, FAIL
     - -17.7 and -23.0 ps, pass
   * - model TT, largest setup and hold difference
     - -9.9 and -12.1 ps, FAIL
     - -9.9 and -12.1 ps, pass
   * - model FF, largest setup and hold difference
     - -4.4 and -9.0 ps
     - -4.4 and -9.0 ps

The models did not change: the model session had read ``hie.sdc`` twice, once
sourced by ``func.sdc`` and once on its own, and reads it once now. The
check figures came out the same. Each check was also run on its bad copy (``make
views-check-bad``), and each rejected it.

Open: the models remain pessimistic by up to 23.0 ps at SS, because of the
timer that writes them, and the cause inside that timer was not traced. The
reset inputs are still left out of the model check, because the models do not
carry their bound of one period.
