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
