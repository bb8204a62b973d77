Testbench and own checks at two core periods
============================================

The testbench and the project's own checks must hold at the released core
period of 1.0 ns and at 0.9375 ns, the period of the next speed grade, with
``hclk`` at 4.0 ns and ``sns_clk`` at 20.0 ns in both. ``make
check-bench-period`` writes a copy of ``design.json`` in which only the core
clock's period differs and runs the sign-off command's design and bench
checks on it, so that every run of the unchanged run list gets that period as
``+period_ns``.

.. list-table::
   :header-rows: 1

   * - run
     - at 1.0 ns
     - at 0.9375 ns
   * - design, bench (``make check-bench-period``), before the fix
     - 14 of 14, 17 of 17
     - 14 of 14, 15 of 17 (``spill``, ``reset_core``)
   * - design, bench, after the fix
     - 14 of 14, 17 of 17
     - 14 of 14, 17 of 17
   * - lock, design, bench, mutants, coverage
     - PASS, mutants 30 of 30 and 17 of 20, coverage 98.58% lines and
       98.65% branches
     - the same figures, the same mutant draw and the same uncovered points
   * - gate-level simulation (``gatesim``) on release 1.2's synthesized
       and final netlists
     - 24 of 24, 277 s
     - 24 of 24, 277 s
   * - unit testbenches
     - 5 of 5
     - ``ahb_tb`` with ``+period_ns=0.9375``, seeds 1 to 3, PASS
   * - four-state runs and the looping-chain run
     - 12 of 12 and PASS
     - 12 of 12 and PASS
   * - reset simulation (own check) on the RTL
     - PASS, 3 runs
     - PASS, 3 runs
   * - port registers (own check) on release 1.2's layout
     - PASS, 2,650 pairs
     - PASS, 2,650 pairs

The "before" runs were made on the tree of 28b7d73, with the change of
release 1.2 rolled in. The others were made on the tree of 9cee3d1 (bench)
and 7f8ad9d (own checks). The mutant and coverage runs took 7 min 0 s and
7 min 3 s with four jobs. The gate-level runs, on e9e7638's testbench, took
the netlists of release 1.2's release run, whose function is that of the
tree's RTL, with ``-D synth`` and ``-D pnr`` and six jobs.

Failures at 0.9375 ns
---------------------

The bench failed in two runs::

    FAIL  bench        15 of 17 items passed, 42 s
        fail run/test=reset_core: %Error: .../verilated_timing.cpp:76: %Error: Encountered process
            that should've been resumed at an earlier simulation time. Missed a time slot?
        fail run/test=spill: BENCH FAIL (1 errors, test spill), after: [37971000] ERROR single put
            checked at 27 answered inserted, against the mark after 26

``spill`` judges single puts, each alone in its range, against the cycle of
the spill mark that the first round of a window sweep measures. In a
simulation without delays the mark falls a fixed number of ``clk`` edges
after the ``hclk`` edge that carries the spill command across, so it falls on
the same cycle in every round only if every round starts at the same phase
of both clocks. That holds at a ratio of exactly four. At 0.9375 ns the phase
repeats every 15 ``hclk`` edges, and the mark moved by a cycle between
rounds. Each round now starts on an ``hclk`` edge a whole number of ``clk``
periods after the first round's, and a round whose last check before the
mark differs from the first round's fails the run. A copy without the
alignment fails that new check at 0.9375 ns with seeds 3 to 7 ("the last
check before the mark was at 27 in mark sweep round 3 and at 26 in round
0"), and with seeds 5 to 7 the single-put check as well.

``reset_core`` queued an AHB write (low cycles + 0.12) core periods less
3.95 ns after ``rst_n`` fell, so that its address phase would be sampled at
the first ``hclk`` edge after the release. That delay is negative at
0.9375 ns for a pulse of four cycles or fewer, and the simulator stopped. The
delay now counts from the ``clk`` edge that starts the pulse, and a short
pulse starts as many ``clk`` edges later as the write needs. The address
phase of each of the four writes was sampled 0.36 to 3.86 ns after the
release at 0.9375 ns and 0.84 to 3.84 ns at 1.0 ns, on the first ``hclk``
edge after it in every case.

A third fault showed in the clock itself. A plain delay of half of 0.9375 ns
is rounded to 469 ps at the bench's 1 ps precision on every toggle, so the
core clock ran at 0.938 ns, within the sign-off command's 1% but not the
period asked for. The clock now toggles on the whole picosecond at or below
each exact edge, and its mean period over 41,000 edges was 0.93751 ns. At
1.0 ns the edges are those of before. The reset simulation's testbench keeps
time to 1 fs for the same reason.

Every other wait, time-out and count of the bench and the unit testbenches
that rests on the core period or on the ratio of the clocks was read, and is
listed with its verdict in ``doc/verification.rst`` (Core periods).

Own checks
----------

``port_registers`` took the core period from the specification's limits,
which give 1.0 ns, and so allowed a through-bus register up to 157.1 um from
its pin where the bound at 0.9375 ns is 112.5 um. ``xprop_reset_tb.sv`` ran
its core clock at a fixed 1.0 ns. Both now take the periods from the design
file (``OWN_DESIGN``). ``make own-checks-period-bad`` runs each on a case that
must pass and on a bad case at 0.9375 ns that must fail:

::

    port_registers: tbus_in[0]: through_south lies 135.0 um from the pin, bound 112.5 um
    unknown rec_ready: 3243 samples, first at 177.0 ns

The same target with the earlier ``port_registers.py`` failed, as it must,
because that script passed the bad case against its bound of 157.1 um.

On release 1.2's layout at 0.9375 ns the port registers keep these margins:

.. list-table::
   :header-rows: 1

   * - ports
     - worst distance (um)
     - bound (um)
   * - through-bus
     - 49.9
     - 112.5
   * - fill
     - 105.1
     - 148.2
   * - spill
     - 105.3
     - 148.2
   * - record
     - 68.5
     - 148.2
   * - commands
     - 86.8
     - 183.9
   * - responses
     - 51.4
     - 183.9
   * - probe
     - 49.6
     - 219.6
   * - AHB
     - 55.2
     - 1,550.0

Not run
-------

The looping-chain fault build ran only in the four-state simulator at
0.9375 ns. The mark sweep tests one phase of the two clocks in each run,
other phases only across seeds. A core period whose phase against 4 ns does
not repeat within 64 ``hclk`` edges (0.937 ns, say) fails the bench with a
"bench:" message rather than passing.
