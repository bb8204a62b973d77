Timing models for release 1.3
=============================

The timing models of releases 1.1 and 1.2 were up to 24.9 ps pessimistic
against flat timing at SS, and they timed the reset pins as ordinary inputs
of their clocks, so the model check left those pins out. Both were traced
and mended on release 1.1's routed layout at a 1.0 ns core clock, rebuilt
from de2256b, with that layout's own sign-off run as the reference for the
flat timing. Release 1.3 has no layout yet, so the views were built from a
copy of the tree in which only the core clock was set back to 1.0 ns
(``design.json`` and ``constraints/func.sdc``). The models are now within
5 ps of flat timing at every port and corner, the reset pins included, and
the check holds them to that.

Before
------

``make views views-check`` with the scripts as they stood gave the figures of
the release runs again, to 0.1 ps:

::

    liberty ss: largest setup difference -20.2 ps (model minus flat), at fil_data[88]
    liberty ss: largest hold difference -24.9 ps (model minus flat), at fil_data[105]
    liberty tt: largest setup difference -12.8 ps (model minus flat), at fil_data[88]
    liberty tt: largest hold difference -15.8 ps (model minus flat), at fil_data[7]
    liberty ff: largest setup difference -9.2 ps (model minus flat), at fil_data[88]
    liberty ff: largest hold difference -11.9 ps (model minus flat), at fil_data[7]

The check then allowed 30 ps of pessimism and 12 ps of optimism, and skipped
``rst_n``, ``hresetn`` and ``sns_rst_n``.

The clock port
--------------

A model written with a driving cell on its clock port counts that cell's
delay into every arc. The model's constraints already drop
``set_driving_cell``, and nothing else sets a transition there. In the model
session, once its constraints were read, ``clk``, ``hclk`` and ``sns_clk`` had
a transition of 0.000 ps early and late, and the clock path of the worst
ports starts with no delay at the pin:

::

       1.94    0.00    0.00    0.00 ^ clk (in)
               0.56    0.17    0.17 ^ clkbuf_0_clk/A (BUFx16f_ASAP7_75t_SL)

The same session with ``set_input_transition 0`` on the three clock ports,
and again on every input, gave the four path reports
(``fil_data[105]`` and ``cmd_data[107]`` hold, ``cmd_data[107]`` setup,
``rsp_data[0]`` setup) byte for byte the same. A clock driver counted into
the arcs would also move every port by about the same amount, and the median
difference over the 1,426 setup checks was -0.36 ps at SS. The clock port was
not the cause.

Inputs that carry one net
-------------------------

The hold path of ``fil_data[105]``, the worst port at SS, passes
``_106811_``, an ``AO32x1`` whose A2 and A3 both take ``net116043``. With the plain SDC on the same layout and SPEF, the
layout tool and the open timer read the gate's fall as follows:

::

    layout tool     147.39    5.27  372.46 v _106811_/A2 (AO32x1_ASAP7_75t_R)
                      5.42   62.83   62.37  434.83 v _106811_/Y (AO32x1_ASAP7_75t_R)
    open timer      147.50    5.27  372.48 v _106811_/A2 (AO32x1_ASAP7_75t_R)
                      5.42   64.01   87.16  459.64 v _106811_/Y (AO32x1_ASAP7_75t_R)

The Liberty tables of the cell give 92.8 to 98.9 ps for an A2 fall at that
slew and load before the 0.95 derate. The open timer's 87.16 ps is 91.7 ps
before the derate, near the fastest of them, while the layout tool's
62.37 ps (65.7 ps) lies below every arc of the cell at that slew. By default the layout
tool times two inputs that carry one net as switching together, which
shortens the stack. In the final netlist 18,756 cells have such inputs, most
of them ``AO332x1`` (6,791), ``OA332x1`` (4,670) and ``AO32x1`` (4,432).

The model session now times each input alone, as sign-off's timer does
(``tools/hooks/views.tcl``). On the same flat layout the layout tool then gave
the open timer's slack to within 0.11 ps:

.. list-table::
   :header-rows: 1

   * - path at SS
     - layout tool, inputs together (ps)
     - layout tool, inputs alone (ps)
     - open timer (ps)
   * - ``fil_data[105]`` hold
     - 124.02
     - 149.08
     - 149.03
   * - ``fil_data[88]`` setup
     - 82.09
     - 101.66
     - 101.65
   * - ``cmd_data[107]`` hold
     - 124.23
     - 124.60
     - 124.49

The model session's own worst setup slack moved from 51.6 to 52.3 ps, against
sign-off's 52.2 ps. With this change alone, every port but the reset pins lay
within 4.6 ps of flat timing at every corner, so the inputs that carry one
net account for every port that had been more than 5 ps off.

Reset pins
----------

Each reset pin reaches one flop, the first stage of its synchronizer, and is
bounded by one period with the clock latency left out and hold cut. The open
timer reads ``rst_n`` at SS as:

::

                     400.00  400.00 ^ input external delay
       0.97   13.34    3.86  403.86 ^ rst_n (in)
       0.63   11.04   25.73  429.59 ^ input116344/Y (BUFx2_ASAP7_75t_R)
              11.05    0.03  429.62 ^ u_core_reset.capture$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)
                    1000.00 1000.00   max_delay
                     -16.22  983.78   library setup time
                             554.15   slack (MET)

The model drops the exception. Its setup arc from ``rst_n`` counted the clock
tree to ``u_core_reset.capture`` as credit, -227.7 ps at zero transitions,
and the model had no hold arc, since the hold cut names only the port. The
model session now gives the synchronizer's first flop of each reset pin
(``u_core_reset.capture``, ``u_ahb_reset.capture`` and
``u_sensor_reset.capture``) an ideal clock of zero latency
(``flow/views.tcl``), and stops if a reset pin reaches any other register.
The arc is then 37.0 ps at zero transitions, the 20.74 ps of the path in the
session and the flop's 16.22 ps of setup.

The model check had two faults on these pins. The wrapper timed the model
without the bound, and the table of flat port delays added the reference
register's clock arrival to every delay of a clock, also to the reset pins'
delays, which count from the clock edge. The wrapper now takes the exceptions
that start at ports alone from the plain SDC (the three bounds and their hold
cut), as a parent must, and the table keeps a delay without a reference pin
as written (``flow/views_wrapper.tcl``, ``flow/views_ports.tcl``). Timed
without the exceptions, the new SS model read 530.7 ps on ``rst_n``, 23.5 ps
below flat: the setup uncertainty of 30 ps less the 7 ps or so that the clock
port's driver adds at the model's clock pin. The table had given ``rst_n`` a
late delay of 725.4 ps where the plain SDC sets 400 ps.

The check
---------

The model check now fails a port whose setup or hold slack through the model
differs from flat timing by more than 5 ps either way, and no port is left
out. It counts every problem in its verdict line, where it had stopped at 21.
A new bad case (``tests/cases/views_model_bad``) moves the arcs of four pins
in the SS model by 6 ps: ``rec_valid`` and ``rst_n`` earlier in setup,
``prb_ready`` later in hold and ``rsp_valid``'s clock-to-output later.
``make views-check-bad`` must see exactly five failing port checks there.

Results
-------

Largest difference of model slack minus flat slack at any port, on release
1.1's routed layout at 1.0 ns. The middle columns are the old models under the
new check, timed with the same wrapper and flat table as the new ones.

.. list-table::
   :header-rows: 1

   * - corner
     - before, setup and hold (reset pins out)
     - before, reset pins
     - before, checks over 5 ps
     - after, setup and hold
     - after, reset pins
     - after, checks over 5 ps
   * - SS
     - -20.2 and -24.9 ps
     - +66.8 to +269.1 ps
     - 131 of 2,855
     - -4.1 and +3.6 ps
     - -0.2 ps
     - 0 of 2,855
   * - TT
     - -12.8 and -15.8 ps
     - +50.9 to +213.5 ps
     - 126 of 2,855
     - -4.3 and +4.6 ps
     - -0.2 ps
     - 0 of 2,855
   * - FF
     - -9.2 and -11.9 ps
     - +42.7 to +184.5 ps
     - 80 of 2,855
     - -4.1 and +4.0 ps
     - -0.1 ps
     - 0 of 2,855

Every largest difference after the change is at ``fil_data[75]``, in both
setup and hold. That pin's net carries 10.88 fF from the pin to its input
buffer. Flat timing drives the net from the port's driving cell as one RC
network (32.82 ps of driver delay and 69.16 ps of transition at the pin, SS
hold path), while the wrapper's driver sees the model's lumped pin
capacitance (28.55 and 60.14 ps) and the model's arc carries the wire from
the pin on. The path from the pin then reads about 4 ps longer through the
model, early and late alike. This follows from the form of a Liberty pin and
was not mended.

The other view checks gave the same figures as before: the plain SDC read
back sign-off's setup and hold slack of both modes at SS, TT and FF to
0.00 ps, with no endpoint untimed.

Bad copies
----------

``make views-check-bad`` rejected every bad copy with its expected line:

::

    manifest: hie.lef is not the file that the manifest lists
    gds: fakeram7_2048x39 is placed 8 times in the GDS and 9 in the DEF
    lef: M6 carries wires of the block but the abstract does not obstruct it over the die
    sdc plain: tests/cases/views_bad/helper.sdc:5: 'expr' is not plain SDC
    sdc slack: func SS setup is +10.00 ps off the sign-off figure, with 0 endpoints untimed
    liberty ss: FAIL, 2660 problem(s)
    liberty ss: prb_ready hold: model 105.8 ps, flat 111.8 ps, -6.0 ps
    liberty ss: rec_valid setup: model 169.2 ps, flat 163.3 ps, +5.9 ps
    liberty ss: rsp_valid setup: model 330.5 ps, flat 337.0 ps, -6.5 ps
    liberty ss: rsp_valid hold: model 155.5 ps, flat 150.0 ps, +5.5 ps
    liberty ss: rst_n setup: model 559.9 ps, flat 554.2 ps, +5.8 ps
    liberty ss: FAIL, 5 problem(s)

The first ``liberty ss`` line is the FF model timed against the SS layout.

What was run
------------

With ``REL`` the folder of release 1.1's rebuilt layout (``13_final.odb``,
``hie_final.def``, ``hie_final.v`` and ``hie.gds``), ``RUN`` its sign-off
folder and ``ROOT`` the repository, the copy of the tree was made with
``rsync -a --exclude build --exclude .git $ROOT/ $ROOT/build/h-views/src/``,
its core clock set to 1.0 ns and a plain ``build`` folder made in it. Then:

::

    P=$ROOT/build/h-views/pnr
    mkdir -p $P
    ln -sf $REL/13_final.odb $REL/hie_final.def $REL/hie_final.v $P/
    cp --preserve=timestamps $REL/hie.gds $P/
    cd $ROOT/build/h-views/src
    ARGS="PNR_DIR=$P VIEW_SIGNOFF=$RUN PNR_THREADS=4 -o $P/13_final.odb -o $P/hie_final.def -o $P/hie_final.v -o $P/hie.gds"
    make -j3 views $ARGS
    make -j3 -k views-check $ARGS
    make -j3 -k views-check-bad $ARGS

The ``-o`` options keep make from building the layout again. The GDS is a
copy because the manifest takes each view's path inside the views folder,
and the copy has no ``.git``, so ``GIT_DIR`` pointed the manifest's read-only
git calls at the repository (with ``GIT_OPTIONAL_LOCKS=0``). The figures
after the change come from one such run from empty views and check folders.
The path reports above came from sessions of the layout tool and of the open
timer on the same netlist, SPEF and plain SDC, and the old models were timed
with the new wrapper and flat table for the middle columns of the results.

Not run
-------

The models were not written or checked at 0.9375 ns, since the tree's
layout at that period does not exist yet. The sign-off command was not run.
The reset pins' bound was checked only through the wrapper, which applies
the exceptions of the plain SDC, and a parent that times the pins without
them reads the figure given above.
