Karuizawa-HIE hash index engine
===============================

``hie`` is the hash index engine of a key-value SSD controller. It holds the
index from keys of 4 to 128 bytes to 39-bit flash record pointers, in eight
banks of SRAM and an overflow pool, and answers get, put, delete and relocate
commands at one command every two cycles for keys up to 32 bytes and 16 key
bytes a cycle beyond that. It is one flat block in ASAP7 with 19 SRAM macros
and a thermal and supply sensor. Release 1.3 is the 1.067 GHz speed grade
(0.9375 ns, one eighth of the 8,533 MT/s LPDDR5X rate), a drop-in for the
1.0 GHz releases up to 1.2. The ports, registers and
outcomes are specified in ``interface.rst``; this document gives the
structure that implements them.

The configurable distribution hash follows the hash block of the Buran
dataflow system, as described in "Principles of organization of the
input/output system of a parallel dataflow computing system" (section on the
hash function block). Range spill and fill follow the token spill and fill
of "Methods and approaches to improving the reliability of a parallel
dataflow computing system" (section on preventing overflow of the associative
memory), where a range of the hash space is moved to directly addressed
memory and brought back later.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - contents
   * - ``clk``
     - 0.9375 ns (1.0 ns up to release 1.2)
     - everything but the two below
   * - ``hclk``
     - 4.0 ns
     - ``ahb_slave``, the AHB side of ``ahb_bridge``, the sensor mirror
   * - ``sns_clk``
     - 20.0 ns
     - the sensor, its trim and code registers

The clocks are asynchronous to each other. Each reset pin feeds a
``reset_sync`` of its own domain: two flops with no asynchronous clear, whose
output is an ordinary synchronous signal, timed like any other path. Assertion
is therefore synchronized as well as release, and every flop of the domain
leaves or enters reset on the same edge. All other flops use a synchronous
reset, or none (data registers and the through-bus), because the kit's scan
flops have no asynchronous reset. The synchronizer flops are kept off the scan
chains.

The AHB port departs from this twice. A master released by the same
``hresetn`` may start before the slave leaves reset, so ``ahb_slave`` holds an
address phase taken in its last three reset edges and serves it on the first
edge out of reset. The bridge's acknowledge is cleared by the request line
rather than by ``rst_n``, so that the core side answers a request that meets
a core reset with ERROR and the AHB side only follows that answer.

Two modes are signed off: ``func``, and ``shift`` with all three clocks at
10 ns and ``scan_en`` held at 1. Corners are SS for setup and FF for hold,
with TT for power. Uncertainty is 30 ps for setup and 8 ps for hold.

Speed grade
~~~~~~~~~~~

The port budgets are fixed in nanoseconds outside the block, so at 0.9375 ns
every port path keeps 62.5 ps less inside the block than at 1.0 ns. The
time left inside is the period less the outside budget and the 30 ps of
setup uncertainty:

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside
     - inside at 1.0 ns
     - inside at 0.9375 ns
   * - ``prb_*``
     - 400 ps
     - 570 ps
     - 507.5 ps
   * - ``cmd_*``, ``rsp_*``
     - 450 ps
     - 520 ps
     - 457.5 ps
   * - ``rec_*``, ``spl_*``, ``fil_*``
     - 500 ps
     - 470 ps
     - 407.5 ps
   * - ``tbus_*``
     - 550 ps
     - 420 ps
     - 357.5 ps
   * - ``ahb_*`` (on ``hclk``)
     - 1.6 ns
     - 2.37 ns
     - 2.37 ns

The own check of port registers allows 200 ps of register and port logic
and half of the rest for wire at 0.70 ps/um, so a through-bus register may
stand at most 112.5 um from its pin, and a fill, spill or record register
148.2 um (157.1 and 192.9 um at 1.0 ns). The clock tree's limits follow the
period: skew at most 5% (46.9 ps) and insertion delay at most 40% (375 ps).
Sign-off counts every port budget from the mean clock arrival at the
registers and wants each port register's clock within 5% of the period of
that mean, 46.9 ps. The AHB, sensor and scan budgets and the 20 ns and
4 ns clocks are unchanged, and the shift mode runs every clock at 10 ns as
before.

Storage
-------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - contents
   * - ``fakeram_256x128``
     - 9
     - bucket rows of banks 0 to 7 and of the pool
   * - ``fakeram7_2048x39``
     - 9
     - pointer slots, row ``bucket * 8 + slot``
   * - ``fakeram7_256x256``
     - 1
     - key buffer, four rows for each tracker entry
   * - ``thermal_sensor``
     - 1
     - sensor, instance ``u_sensor``

Bucket row layout (``hie_pkg::bucket_row_t``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:120
     - link to a pool bucket, 0 ends the chain
   * - 119:112
     - occupancy, bit ``s`` for slot ``s``
   * - 111:0
     - signature of slot ``s`` at bits ``14 * s + 13`` to ``14 * s``

The occupancy bit is the authority for a slot: the macros have no write mask,
so a bucket change rewrites the whole row, and pointer rows of empty slots
hold whatever was last written there. No macro content is assumed at power-up.
After the core reset every bucket row of the nine bucket macros is written to
zero, one row of each a cycle, before any command is taken. Pool bucket 0 is
never used, so 255 pool buckets remain.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``cmd_ingest``
     - port skid pair, first-beat tracking, beat count against the header,
       tracker entry taken at the first beat, beats 1 to 7 written to the key
       buffer in rows of two beats
   * - ``hash_crc64``
     - CRC-64 over 16 bytes a cycle, seed and length folded into the
       initial value
   * - ``hash_fields``
     - bank, bucket and signature from programmable offsets, and the
       spilled-range check
   * - ``order_tracker``
     - ``TRACKER_DEPTH`` entries with each command's state and first key
       beat, same-bucket hold, issue of bank and pool requests, responses
   * - ``bank_unit`` x8
     - bucket read, signature compare, pointer read, bucket and pointer
       writes, hop into the pool, probe candidate
   * - ``pool_unit``
     - pool macro pair, chain walk, free map and reservations, arbitration
       among hops, tracker requests and the spill engine
   * - ``key_buffer``
     - the 256x256 macro with one write and one read requester
   * - ``key_compare``
     - record return against the command's key, length first
   * - ``probe_port``
     - 9:1 arbitration of probe candidates into the output register
   * - ``record_port``
     - port skid pair, id and address check, drain of stale returns
   * - ``response_port``
     - output register and skid of responses
   * - ``spill_engine``
     - drain, bucket walk, spill and fill streams, reservation
   * - ``ahb_slave``, ``ahb_bridge``, ``csr_block``
     - AHB-Lite on ``hclk``, four-phase request and acknowledge into
       ``clk``, registers on ``clk``
   * - ``sensor_if``
     - trim and code registers on ``sns_clk``, crossings to ``hclk``
   * - ``through_bus``
     - two flop stages of 265 bits
   * - wrappers
     - ``sram_2048x39``, ``sram_256x128``, ``sram_256x256``,
       ``clock_gate``, ``sync_2ff``, ``reset_sync``

Size
----

``TRACKER_DEPTH`` is 32. Each entry costs about 1,370 cells and 331 flops, and
the rest of the design about 41,000 cells, so every depth from 32 to 64 lies
well above the estimate of 50,000 cells, and 32 comes nearest. The
synthesized netlist of the 32-entry design has 86,602 cells, 21,264 of them
flops, and 13,522 um2 of standard cells at the SS corner, about twice the
first estimate of 6,000 to 7,500 um2 (``runs/synth-tracker-depth.rst``).
The depth also keeps the flops on ``clk`` within the 38 scan chains of 600.

RTL freeze
----------

The RTL is frozen at commit 02e7b56, the last commit that changed ``rtl/``.
The first whole sign-off run, ``make signoff`` on a clean checkout of commit
cc895ef, found nothing in the RTL to change: the bench, mutants, coverage,
gate-level simulation of the final netlist, the equivalence of the final
netlist with the synthesized one and with the RTL, and the crossings all
passed (``runs/signoff-first.rst``). From the freeze on, a change to ``rtl/``
needs a reason from a report, a review or a failing test, and its commit
names that reason.

The first change after the freeze, commit ed81799, was made for two review
findings (R17 and R18 of ``doc/design_review.rst``): a fill retried after a
fill error leaked the pool buckets of the failed fill, and a chain that loops
kept a walk running. Each has a directed test that failed on the frozen RTL
(``runs/functional-weaknesses.rst``). The fill's error path now frees what
the fill linked, and a walk of 255 hops answers the new status
``chain error`` with the ``CHAIN_ERROR`` interrupt. The outline stays the one
frozen with the RTL at 02e7b56 (``doc/floorplan.rst``), so the change moves
the starting utilization from 51.98% to 52.05% and not the die.

The second change, for finding R19, gates the clock of every SRAM macro, as
described under Clocking. In release 1.0 each macro was clocked at every edge
and took about 2.69 mW of internal power by its typical-only view, whether it
was accessed or not. The change adds 19 clock gates and their enable logic.

Floorplan
---------

The height of the block is set by one bank column, a ``fakeram7_2048x39``
with its ``fakeram_256x128`` directly above, 252.48 um on the row grid. The
core area is the macro and sensor area (46,268 um2) plus the standard-cell
area of the synthesized netlist, taken at 52% utilization, about 114,500 um2.
With strips of 23 um north and south the die would be 1.28 times wider than
high, over the limit of 1.25, so the strips grow to about 28 um and the core
is 367.2 x 313.2 um (die 371.52 x 317.52 um, width 1.17 times the height).
From west to east the bands are the west strip (18 um: command and response
ports, CRC), the west banks (banks 0 to 3 as two pairs of columns facing each
other across a 14 um channel), the centre (pool column, key buffer, tracker,
sensor, AHB and CSR), the east banks (banks 4 to 7) and the east strip
(18 um: probe, record, spill and fill ports). The sensor is centred on the
bank array with a 4 um halo and an M1 to M5 routing blockage.
``floorplan.rst`` gives every size, the power grid, the clock entry points
and the scan chains, with the runs that measured them.

Clocking
--------

``clk`` enters at the centre of the south edge, and its tree also clocks the
SRAM macros, whose clock pins hang on the register tree behind their own
gates rather than on a separate macro tree. ``hclk`` and ``hresetn`` enter on
the north edge beside the AHB block, and ``sns_clk`` and ``sns_rst_n`` on the
south edge near the centre. Each ``reset_sync`` stands on the core edge
beside its own reset pin.

Besides the RTL's 119 clock gates, synthesis turns the load enable of every
set of eight or more registers into a clock gate in place of a multiplexer at
each register. Registers behind an RTL gate keep their multiplexers, and so
do the captures of the AHB bridge and the sensor interface, which take data
from another clock under a synchronized level. The layout joins the gates of
one clock and enable, and every gate takes ``scan_en`` as its test enable.

The tree is built of SLVT buffers. Each clock gate is copied for every group
of at most 24 of its registers within 40 um, and each copy stands among its
group, drives its registers without a buffer between and is sized by their
count (``floorplan.rst``).

Each SRAM wrapper drives its macro's clock pin through a ``clock_gate``, so
the pin toggles only in cycles that can access the macro. The layout moves
each of these gates to its macro's clock pin as an ICGx5 before the tree is
built, because the pin loads 25 fF and the tree is balanced to it. The gate's
enable must be high in every cycle in which the macro's ``ce`` is high, and
may be wider. An ICG samples its enable at its own clock pin, which the tree
reaches before the macro pin, so the late terms of ``ce`` that come from the
bucket read and signature compare are left off the gate. ``ce`` itself stays
exact at the macro. On the release 1.0 layout at SS the path from the bucket
macro through ``hit_found`` to the pointer macro's ``ce_in`` had 130.4 ps of
slack in bank 0 and 163 to 246 ps elsewhere. At a gate's enable it would have
about 100 ps less, because an existing gate's clock arrived about 70 ps before
a pointer macro's pin and the gate needs 79 ps of setup where the macro needs
50 ps.

.. list-table::
   :header-rows: 1

   * - macros
     - gate enable
     - ``ce`` at the macro
   * - bank bucket rows (8)
     - ``bucket_ce``
     - ``bucket_ce``
   * - bank pointer slots (8)
     - ``pointer_ce_other | row_lookup``
     - ``pointer_ce_other | (row_lookup & hit_found)``
   * - pool bucket rows
     - ``bucket_ce``, with ``walk_op`` in ``ROW``
     - ``bucket_ce``, with ``row_walks`` in ``ROW``
   * - pool pointer slots
     - ``pointer_ce_other | row_lookup``
     - ``pointer_ce_other | (row_lookup & hit_found)``
   * - key buffer
     - ``write_valid | read_valid``
     - ``write_valid | read_valid``

The test enable of these gates is ``scan_en``, as at the register clock
gates, so in shift mode every macro is clocked at every edge. While its gate
is closed a macro's read port holds its last word, where an ungated edge with
``ce`` low leaves it undefined. The design reads ``rdata`` only in the cycle
after an edge with ``ce`` high, so the difference is never seen.

Between edges 0 and 7 of the hit pipeline every register-to-register path
must meet 0.9375 ns at SS with 30 ps of uncertainty and 5% derate on cells
and nets (10% on the SRAM and sensor views, which are typical only), which
leaves about 0.86 ns of logic and wire. The SRAM's clock-to-output of 0.24 ns with its
derate and its 0.05 ns setup make the edge 4 to 5 path, bucket row to pointer
address, the tightest on the hit path.

The reset pins are asynchronous. Each is bounded by one period of its own
clock from the clock edge to the first flop of its ``reset_sync``, with the
clock latency left out at both ends, and has no hold check, since that flop
resolves a change at any time.

Hit pipeline
------------

Latency is counted from the edge that accepts the last key beat to the edge
at which the probe request is taken with ``prb_ready`` high. A first-bucket
hit passes these register edges:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - last key beat in the ingest input register
   * - 1
     - CRC final
   * - 2
     - bank, bucket, signature and range check registered
   * - 3
     - same-bucket compare against all entries; bank request register loaded
   * - 4
     - bucket macro samples its address
   * - 5
     - signature compare and first match; pointer macro samples its address
   * - 6
     - word count checked, probe candidate registered
   * - 7
     - 9:1 arbitration into the probe output register

The request is taken at edge 8 at the earliest, which is the limit, so no
stage may be added between edges 0 and 7. A relocate passes the same edges,
because its lookup starts from its last key beat and not from its address
beat (see Tracker entries). A path there that misses timing is
mended by restructuring and placement, not by a register. An overflow hop
adds two edges: the link is registered at the bank (5), and the pool bucket
macro samples it (6), after which the pool compares and reads the pointer as
the bank does. Further hops stay in the pool, where the loop from bucket row
to next bucket address takes one cycle, so each hop costs at most three.

Internal channels
-----------------

The types are in ``hie_pkg``. Every channel is valid and ready with the ready
driven from a flop, except the result channels and the probe taken, which
the tracker always accepts.

.. list-table::
   :header-rows: 1

   * - channel
     - from, to
     - content
   * - bank request
     - ``order_tracker`` to each ``bank_unit``
     - ``bank_req_t``: lookup, insert, pointer write, slot clear, link write
   * - pool request
     - ``order_tracker`` to ``pool_unit``
     - ``bank_req_t`` with a pool bucket id, plus allocate and free
   * - hop
     - each ``bank_unit`` to ``pool_unit``
     - ``hop_req_t``: a lookup or insert that follows a bank bucket's link
   * - result
     - each ``bank_unit`` and ``pool_unit`` to ``order_tracker``
     - ``bank_rsp_t``
   * - probe candidate
     - each ``bank_unit`` and ``pool_unit`` to ``probe_port``
     - ``probe_cand_t``
   * - probe taken
     - ``probe_port`` to ``order_tracker``
     - entry of the probe that flash took at the last edge
   * - compare result
     - ``key_compare`` to ``order_tracker``
     - entry and match
   * - response
     - ``order_tracker`` to ``response_port``
     - the 64-bit response word

A lookup request carries the command's signature, key word count and a mask
of slots of that bucket that were already tried. The bank reads the row,
finds the lowest occupied slot whose signature matches and that is not in
the mask, reads its pointer and checks the word count. On a match it
registers a probe candidate and reports ``BRS_CAND`` with the slot, the
updated mask and the pointer. If no slot is left, it follows the link into
the pool, or reports ``BRS_MISS`` at the chain's end. A slot whose pointer
has another word count is added to the mask and the search goes on in the
same row on the next cycle. An insert walks the chain the same way looking
for a free slot, and writes the row and the pointer in one read-modify-write
step. When the tail has no free slot it reports ``BRS_TAIL_FULL``; the
tracker then asks the pool to allocate a bucket holding the new slot, and
after that to write the tail's link.

Tracker entries
---------------

Each entry holds the header (opcode, tag, length, size class, address), the
expected old address of a relocate, the first key beat (128 bits), the bank,
bucket and signature, the entry it waits behind, the current place in the
chain with its tried-slot mask and predecessor, the slot found with its
pointer, and the phase. With the first beat the entry is about 300 flops.

A new command compares its bank and bucket with every valid entry. It waits
behind the youngest valid entry with the same bank and bucket, and tests that
entry's valid bit every cycle, so it starts in the cycle after that entry
retires, whatever order the two events take. The compare ignores an entry
that retires in the same cycle. Holding on the bank bucket, not on the full
hash, means that at most one command walks or changes a chain at any time.
Every bucket change is still one read-modify-write inside the bank or pool,
and the free slot and the link to append are chosen in that step from the
row just read, never from an earlier read held in the tracker.

A put or delete first looks up with probes. A put that finds its key writes
the new pointer; one that does not inserts. A delete that finds its key
clears the slot's occupancy bit. If that empties a pool bucket, the tracker
writes the bucket's link into its predecessor and then frees it, which is
safe because no other command can be on that chain.

A relocate of legal length is hashed and looked up from its last key beat, and
its address beat closes the command later. The close reaches the entry
through the register after ``hash_fields`` and brings the expected old
address, or the bad length verdict when more beats follow or a first beat
cuts the command. A relocate that finds its key waits for the close, then
compares the stored address with the expected old address before it writes.
No relocate is answered before its close, and one whose close is bad is
answered ``bad length`` and changes nothing, whatever its lookup found. Its
probes may then already have been sent. A late address beat therefore delays
only the relocate's answer, never its probe.

An entry retires when its response is loaded into the response register. A
record return for a retired entry is stale and is drained. An entry can be
taken again only once its registered valid bit is 0, never in its retire
cycle; together with the two measures above this keeps a waiter from
linking to a reused entry. Only one command at a time sits in the register
between ``hash_fields`` and the tracker, and the compare links only to
entries that have already been compared, so an entry that holds its first
beat but has no hash yet is never a predecessor. A command answered
``spilled`` still waits behind older commands of its bank bucket.

The cycle-level model (``doc/models.rst``) showed that either R9 measure
alone is enough and that removing both deadlocks the tracker; both are kept.

Spill and fill
--------------

The spill engine marks the range, then waits until no command of the range is
in flight. A command counts as in flight from its range check until its entry
retires, the register between ``hash_fields`` and the tracker included. The
walk reads each bank bucket of the range and its chain one bucket at a time.
It writes a bank bucket row to zero, or frees a pool bucket and counts it, as
soon as the bucket has been read, and then streams that bucket's four beats.
A fill first reserves the count in the pool, then takes images, writes each
bank bucket row and pointers, and allocates reserved pool buckets for the rest
of the chain, writing each appended bucket before the link to it.

Error cases
-----------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - key length below 4 bytes, or wrong beat count
     - ``bad length`` response, ``ERRORS`` bad length count
   * - first beat inside an open command
     - open command answered ``bad length``, new command started
   * - beat with no open command and no first flag
     - dropped
   * - record return with no waiting probe of that id and address
     - drained, ``ERRORS.STALE`` and ``IRQ_STATUS.STALE``
   * - record return of another key length or other bytes
     - false match, lookup goes on along the chain
   * - put with no free slot and no unreserved pool bucket
     - ``full`` response, nothing written
   * - command to the spilled range
     - ``spilled`` response
   * - fill with too few free pool buckets
     - refused, ``IRQ_STATUS.FILL_REFUSED``, no beat taken
   * - fill image out of range or order, or needing more buckets than reserved
     - fill ended, ``IRQ_STATUS.FILL_ERROR``
   * - spill while a range is spilled, fill while none is
     - ``IRQ_STATUS.CMD_ERROR``
   * - AHB access that is not a word access to a mapped address
     - ERROR response, no effect
   * - AHB access to core registers while the core is in reset
     - ERROR response, no effect
