Faults at the ports and the sensor code hold
============================================

Simulation of the RTL of 57b8c57 showed four faults at the block's ports, and
the sensor's code hold check was found to pass only by an assumption that no
figure supports. Each fault was mended at its cause, and each has a test that
failed on the RTL before the mend and passes after it. The mends went into
one new layout at the tree's core period of 0.9375 ns.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 30 26

   * - fault
     - cause
     - mend
     - test, before and after
   * - An AHB transfer in the first ``hclk`` edges after ``hresetn`` rises
       is answered OKAY and lost
     - ``ahb_slave`` ran on the synchronized reset, which stays low two to
       three edges after the pin rises, and held ``ahb_readyout`` at its
       reset value 1 meanwhile
     - the slave keeps a transfer started in its last three reset edges,
       holds ``ahb_readyout`` low in its data phase and serves it on the
       first edge out of reset (R29)
     - ``ahb_release``: 18 errors (edges 1 and 2 after release) before, none
       after; unit ``ahb``: 77 checks failed before, none after
   * - A core register write answered ERROR lands after a short ``rst_n``
       pulse
     - the two sides of the bridge decided the same access apart: the core
       side re-armed and served it, the AHB side ended it with ERROR on the
       level from before the reset
     - the core side alone decides and the AHB side follows; a request that
       meets the core in reset is answered ERROR and never served (R30)
     - ``write_reset``: 44 of 60 writes answered ERROR and landed before,
       none after; unit ``ahb``: 222 of 25,200 checks failed before, none
       after
   * - A probe id in flight twice after a return taken before its probe left
       the port
     - the tracker counted an entry as waiting for its record from the
       bank's candidate on, before flash took the probe
     - an entry waits for its record only from the cycle after flash takes
       its probe, and an earlier return is drained as stale (R28)
     - ``probe_ids`` and the probe id check of every run: two probes with id
       0 in flight before, none after; unit ``record_side`` the same
   * - A relocate's probe 9 cycles after its last key beat
     - the lookup started when the command closed, which for a relocate is
       the address beat
     - a relocate of legal length is looked up from its last key beat, and
       its address beat only closes it (R31)
     - ``relocate_latency`` and the workload's ``hit_latency_cycles``: 9
       before, 8 after; unit ``relocate``: 9 and 29 cycles (address beat at
       once and 20 cycles late) before, 8 and 8 after
   * - The code hold check at ``u_sensor_if.code_capture`` could not fail
     - the sensor views had one 2,000 ps arc on ``code``, derated to 1.8 ns
       early
     - the views carry a second arc of 0 ps for the earliest change, as two
       values of a cell mode that every timer keeps active
     - sign-off's slack check on the layout of 57b8c57: hold +1,785.5 ps at
       SS with the old views, -14.5 ps with the new ones

Layout
------

The mends changed RTL and views of a laid-out design, so the layout was
built again from the RTL at the tree's constraints (0.9375 ns), with no
change to the flow. Two trials to GDS judged the mends by the layout tool's
final timing, and the record run then gave sign-off's figures.

.. list-table::
   :header-rows: 1

   * - layout
     - setup at SS
     - hold at FF
     - cells placed
     - source
   * - 57b8c57, before the mends (record run of ff1296e's layout)
     - +22.5 ps
     - +11.7 ps
     - 99,105
     - sign-off
   * - 57b8c57 timed with the new sensor views
     - 
     - -14.5 ps at SS, -10.7 ps at FF (code registers)
     - 
     - sign-off's slack check
   * - 5a87869, AHB and probe id mends
     - +37.0 ps
     - +11.9 ps
     - 
     - layout tool
   * - 69b06b3, every mend and the new sensor views
     - +45.0 ps
     - +12.1 ps
     - 
     - layout tool
   * - 4c328c5, record run
     - +43.0 ps
     - +8.303 ps
     - 101,493
     - sign-off

In the record run (``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record``,
67 min) the sign-off command printed SIGNOFF PASS with 29 checks passed,
``frozen`` 3 of 3 and the goals 12 of 12, and every own check passed::

    PASS  slack        36 of 36 items passed, 1299 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS hie: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    clock_tree: PASS, skew within 5% and insertion delay within 40% of each period
    sensor: PASS

The hold repair put a delay cell on every code net, and the code registers
keep +54.7 ps of hold at SS and +31.9 ps at TT. The worst hold of the block
moved to a port input, ``rec_addr[23]`` to ``u_record.spare[31]`` at FF, at
+8.303 ps against the goal of +8.3 ps. The relocate mend adds a per-entry
expected address and its clock gate to the tracker, about 2,100 cells:
81,089 cells synthesized against 78,846, and 101,493 placed against 99,105.

The mutant draw of the mended RTL caught 29 of 30 and 16 of 20 in control
logic. The five survivors change only read data in an ERROR response or
after a sensor write, a load of a value already held, a trim reloaded
sooner, and the reset of a register that its own input clears in the first
reset edge. ``doc/verification.rst`` gives the reason no port shows each.

Not checked: no run puts a core reset on the cycle in which the register
block answers an access. The relocate latency test and the three other port
runs lie outside the sign-off list of twelve runs and run in CI. The bench of
the record run was that of 4c328c5, without the held relocates of the
tracker run, which the release run includes.
