Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and whose task was to break it with concrete
cases. A second review of the plan followed, again from the documents alone.
Every fault shown is listed here with its failing case, its severity, the fix
taken in the specification, and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Sustained hits on 48-byte keys need two row writes and two row reads
       of the single-port key buffer every three cycles, so only 12 key
       bytes a cycle get through where 16 are required. Keys of 65 to 80 and
       97 to 112 bytes fall short the same way.
     - critical
     - The first beat of each key is held in its tracker entry and the
       buffer holds beats 1 to 7, two to a row. A key of b beats then costs
       at most b accesses, and a one-beat key none.
     - ``workload``: all-hit streams, figures
       ``bench_short_key_cycles_per_cmd`` and
       ``bench_long_key_bytes_per_cycle``
   * - R2
     - A ready input registered at the pin lets a probe leave twice when
       ready goes 0 then 1, or be lost when it goes 1 then 0; the lost one
       strands every later command to that key.
     - critical
     - Outputs come from flops. A ready input only enables the loads of its
       output register and skid register in the same cycle. Inputs land in
       skid pairs whose ready is a flop.
     - ``random +seed=1``: random and toggling ready on every
       stream, every beat counted exactly once
   * - R3
     - After a core reset an entry id is reused for a new probe while the
       record of an old probe with the same id is still on its way. The old
       record is compared as the new one's, so a present key answers miss
       or a put inserts a duplicate.
     - critical
     - The record return echoes the record address. A return is taken only
       when id and address match a waiting probe; all others are drained
       and counted.
     - ``reset_core``: held record returns,
       ``same_probe_across_reset``, and the message model
   * - R4
     - A core reset in mid-command leaves the remaining beats at the port,
       and the next beat is decoded as a first beat with an undefined
       header. The fill stream fails the same way.
     - major
     - First-beat flags on the command and fill streams. After a reset,
       beats are dropped until a flagged one.
     - ``reset_core``: cut 8-beat command with its tail in the first
       ready cycle, cut fill
   * - R5
     - A range check in the cycle of the spill mark sees the range
       unmarked, the drain test finds no entry, and the walk images the
       bucket before the command's change lands.
     - major
     - A command counts as in flight from its range check on, including the
       register between the check and the tracker.
     - ``spill``: marked windows, ``mark_sweep``, and the message
       model
   * - R6
     - A spilled range needs 30 pool buckets, other puts take the whole
       pool, and the fill has nowhere to put its chains.
     - major
     - Spill reports its pool bucket count. Fill reserves that many before
       ``fil_ready`` rises, or is refused with an interrupt and the range
       stays spilled.
     - ``pool``: fill refused while the pool is short
   * - R7
     - M6 and M8 straps are both horizontal and never meet, so the grid
       below M7 with every SRAM and the sensor floats.
     - major
     - Vertical M7 straps, one pair about every 10 um, at the kit's cut
       pitch; the through-bus runs between them.
     - sign-off grid and IR checks, and the sensor IR script
   * - R8
     - Row 0 of a 128-byte key is ready six cycles before the last beat,
       but its buffer address is only known when the entry is allocated.
     - minor
     - The entry is taken at the first beat, with ``cmd_ready`` low while
       none is free.
     - ``tracker``: 128-byte keys as entries free
   * - R9
     - A waiter that links behind an entry in the cycle before that entry
       retires, and waits for a retire event, never starts, and every later
       command to the key queues behind it.
     - minor
     - The compare ignores entries retiring in that cycle, and a waiter
       tests its predecessor's valid level every cycle.
     - ``chains``: same-bucket pairs, ``retire_on_compare``, and the
       pipeline model
   * - R10
     - The first-bucket hit uses all 8 cycles of its limit, counted
       handshake to handshake, so no stage can be added on that path.
     - minor
     - Latency is specified handshake to handshake, and edges 0 to 7 are
       closed to added stages.
     - ``workload``: figures ``bench_hit_latency_cycles`` and
       ``bench_hop_latency_cycles``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - Garbage collection prepares a relocate from A to B, the host then
       puts new data at C, and the relocate arrives last. It finds the key
       and overwrites C with B, so later gets return old data and C is
       lost.
     - critical
     - A relocate carries its expected old address in an extra beat. The
       pointer changes only if the slot still holds that address; else the
       answer is ``stale`` and nothing changes.
     - ``chains``: ``late_relocate``, and the message model
   * - R12
     - A spill range that tests a hash bit outside the bank and bucket
       fields splits a bucket, whose image can then be neither moved whole
       nor sorted by slot.
     - major
     - The range mask and value apply to ``{bank, bucket}`` only, so a chain
       is wholly inside or outside a range.
     - ``spill``: ``shared_bucket_ranges``, and ``chains``:
       ``every_bank``
   * - R13
     - Pool buckets emptied by deletes are never returned, so the pool runs
       out; freeing one while another command walks the chain lets that
       walker follow the reused bucket's new link and report a false miss.
     - major
     - Commands to one bank bucket are serialized, so one command at most
       walks a chain. A delete that empties a pool bucket writes its link
       into the predecessor and then frees it.
     - ``pool``: the whole pool taken again after deletes, and
       ``chains``: ``tail_unlink_race``, and the pipeline model
   * - R14
     - After a core reset, commands are accepted under the default hash
       before firmware restores the seed and offsets, and are later looked
       up in other buckets.
     - major
     - ``CTRL.ENABLE`` is cleared by the core reset. ``cmd_ready`` and
       ``fil_ready`` stay low until it is set, and the hash settings are
       locked while it is set.
     - ``reset_core``: late enable, ``reset_before_enable``, and
       ``registers``: hash settings locked
   * - R15
     - A reset released through an asynchronously cleared synchronizer
       reaches synchronous-reset flops in different cycles, so a response
       word can clear while its valid stays high.
     - major
     - Each reset pin is synchronized for assertion and release by two
       plain flops, and the result is timed as an ordinary path. A reset
       pulse lasts at least three periods of its clock.
     - ``reset_core``: ``reset_with_words_waiting``, and the sign-off
       crossings and timing
   * - R16
     - A core reset during a fill lets the remaining images of that fill
       enter later as new data, each with its own first flag.
     - major
     - ``fil_first`` marks the first beat of a whole fill only, and
       ``fil_ready`` rises only for a started fill, which drops beats until
       its first flag.
     - ``reset_core``: cut fill, ``reset_before_fill_beat``

Review of the frozen RTL
------------------------

Two weaknesses of the RTL frozen at commit 02e7b56 were known and had no
test. Each now has a directed test that failed on that RTL and passes on the
fixed one. The fixes change the register map: ``IRQ_STATUS`` and
``IRQ_ENABLE`` gain bit 7 (CHAIN_ERROR), and responses gain status 10
(``chain error``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R17
     - A fill whose reservation is one pool bucket short, or whose last beat
       lacks ``fil_last``, fails after it has written the first chain of a
       two-bucket range and linked two pool buckets. The retry writes each
       bank bucket again with no link, so the two pool buckets and their
       slots stay taken. After six failed fills and the right one, 12 pool
       buckets and 66 slots were taken that no chain holds, and only a core
       reset gives them back.
     - major
     - A fill error walks the range as a spill does, without sending images,
       empties every bank bucket of the range and returns every pool bucket
       that the fill linked. The reservation is released and
       ``IRQ_STATUS.FILL_ERROR`` set after that walk, so the range is left
       as the spill left it.
     - ``errors``: ``fill_error_retry``; the reference model's
       ``test_fill_error_returns_pool``, and the message model
   * - R18
     - The tail pool bucket of a chain links back to the chain's first pool
       bucket, as a flipped link bit in the pool macro can make it. A get or
       put of a key that the chain does not hold walks the loop in the pool
       unit for ever. Its tracker entry never answers, the pool unit serves
       no other walk, and every later command of the bank bucket waits
       behind it. A fill cannot make a loop, because it links the pool
       buckets that it takes itself and reads only the image's next-bucket
       byte.
     - major
     - Every walk counts its hops from pool bucket to pool bucket, and a
       lookup resumed after a false match carries the count in its tracker
       entry. A walk that has made 255 hops, which no chain without a loop
       needs, ends there. The command is answered ``chain error``, changes
       nothing and sets ``IRQ_STATUS.CHAIN_ERROR``. A spill of the range
       removes the loop.
     - ``looping_chain``, a run of its own with the fault module
       ``tb/chain_fault_tb.sv``; the reference model's
       ``test_looping_chain`` and ``test_longest_chain_is_no_loop``, and the
       pipeline model

Review of release 1.0
---------------------

The release 1.0 layout and its documents were read against the sign-off
reports. The power report showed one fault, which the typical-only SRAM
views make visible, and whose figures rest on those views and are estimates.
The setup report showed a second, on the reset inputs, and the README named
work items instead of the records of the work. Each later change of the
clock or reset structure is listed with them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R19
     - Every SRAM macro was clocked in every cycle. The views charge the
       clock pin at each edge whether ``ce_in`` is high or not, so each of
       the 19 macros took 2.69 to 2.70 mW of internal power, 51.1 mW in
       all, and 2.82 to 3.02 mW in total against the 1.0, 1.2 and 1.8 mW
       per macro that the power grid was sized for. In the workload
       ``ce_in`` is high in 2.1% to 6.8% of the cycles on the bank macros,
       0.1% and 0.7% on the pool pair and 64.5% on the key buffer.
     - major
     - Each SRAM wrapper drives its macro's clock through a ``clock_gate``
       with ``scan_en`` as its test enable. The enable is the macro's
       ``ce`` on the bucket rows of the banks and on the key buffer. On the
       pointer macros and the pool bucket macro it leaves out the late
       terms of ``ce`` that come from the bucket read, so it is high in
       every cycle of a lookup or walk in ``ROW``. ``ce`` stays exact.
     - ``workload`` and every other testbench run on the RTL, mutants and
       coverage. The power figures need a new layout and sign-off run.
   * - R20
     - The README pointed to work by the name of its work item, which a
       reader of the repository cannot resolve.
     - minor
     - The README points to the run records that hold the work.
     - Reading of the README.
   * - R21
     - The worst setup path at SS was ``rst_n`` to
       ``u_core_reset.capture`` at +3.65 ps. Its input delay counted from
       a register whose clock arrives at 390.6 ps, while its bound of one
       period ignored the capture flop's clock, so the path had about 210 ps
       instead of 600. The layout also repaired hold there with six buffers
       (205 ps). The hold check counted the pin's change from that
       register's early clock, and the capture flop's clock came 45 to 71 ps
       later. Sign-off's +32.0 ps at FF came from those buffers, and the
       check has no meaning on an asynchronous pin.
     - major
     - The reset pins' input delays count from the clock edge, so that the
       bound of one period of each reset's own clock ignores the clock
       latency at launch and capture alike. Hold from the reset pins is
       not timed, since the first synchronizer stage resolves a change at
       any time. Each reset synchronizer stands in a box on the core edge
       beside its own pin.
     - ``runs/reset-inputs.rst``; the ``slack``, ``sdc``, ``constrained``
       and ``exceptions`` checks of each whole sign-off run; the reset
       testbench runs.
   * - R22
     - With the SRAM gates of R19 placed among their enable logic, an ICGx1
       drove each macro's 25 fF clock pin over a long wire. The tree stage
       then put the SRAM clock pins at 480 to 495 ps and every register up
       to 480 ps, over the clock tree's bound of 400 ps.
     - major
     - Each SRAM gate is moved to its macro's clock pin as an ICGx5 before
       the tree is built, and the tree takes SLVT buffers. The tree stage
       then gave 317 to 350 ps.
     - ``runs/recovery-trials.rst``; the own check ``clock_tree`` and the
       ``clocks`` and ``slack`` checks of each whole sign-off run.
   * - R23
     - Spare cells for metal-only changes must neither change the function
       nor join the clock tree as gated or scanned registers, and a spare
       flop must stay visible to the checks that count registers.
     - minor
     - 1,000 RVT spares (two-input gates, AOI and OAI, AO22 as a
       multiplexer, inverters, buffers and 40 flops) are added after
       global placement, inputs tied low, outputs open, named
       ``spare_<kind>_<n>``. The gates are dont_touch. The flops are plain
       flops clocked by ``clk`` and stay off the chains.
     - ``equiv``, ``rtl``, ``lvs`` and ``structure`` of each whole sign-off
       run; the own check ``scan_flush``; the floorplan check.
   * - R24
     - Synthesis mapped 9,251 ungated registers as flops with an enable
       multiplexer. Their select nets fanned out to up to 496 pins and drew
       repair buffers, and those registers' clock pins toggled at every
       edge. Turned into clock gates, the enables put a root buffer of the
       tree under every gate copy, and the tree stage's latest register
       came to 421 to 548 ps against the bound of 400.
     - major
     - Synthesis gates the load enables of eight or more registers, except
       behind the RTL's gates and in the bridge and sensor interface. The
       layout joins the gates of one clock and enable, gives them
       ``scan_en`` as test enable, copies them by place, sizes each copy
       ICGx2 to ICGx5 in SLVT by its registers, and marks every gate a leaf
       of the tree, so that it drives its registers itself.
     - ``equiv``, ``rtl``, ``gatesim`` and ``crossings`` of each whole
       sign-off run; the own checks ``scan_flush`` and ``clock_tree``;
       ``runs/recovery-trials.rst``.

Review of the release 1.2 change
--------------------------------

The change of release 1.2 (a hash register write while ``CTRL.ENABLE`` is 1
answers ERROR) was read against the RTL of ``csr_block`` and ``ahb_bridge``
and against ``interface.rst`` before the patch was written. The reading
worked three cases through the register path. None of them showed a fault in
the plan of the change, so the rows below record the cases and what covers
each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - case
     - severity
     - outcome
     - covered by
   * - R25
     - A hash register write that meets a change of ``CTRL.ENABLE``. The
       ``CTRL`` write sets ``enable`` at the edge where its request reaches
       ``csr_block``, and the next access reaches the core only after the
       bridge has answered the first, so it is judged against the new
       value. Back-to-back AHB transfers do
       not change this, because the second waits in its data phase.
     - none
     - Specified in ``interface.rst`` (Registers, and the table of
       requests that meet): a write right after the one that sets the
       enable answers ERROR, one right after it is cleared takes effect.
     - ``registers`` (the second write's address
       phase in the first's data phase, for each register and both
       edges of the enable); the unit ``ahb_tb``
   * - R26
     - An error write during a core reset and in the first cycle after it.
       While ``rst_n`` is low the bridge answers a core access with ERROR
       before ``csr_block`` sees it. The bridge of that release could still
       answer the first access after the release with ERROR, and
       ``CTRL.ENABLE`` leaves the reset at 0, so a hash write that gets
       through must take effect. Since R30 an access whose request reaches
       the core after the reset is an ordinary access.
     - none
     - No change: either answer is allowed in the first cycle, and a
       repeated write must answer OKAY and take effect.
     - ``reset_core`` (five resets, either answer taken);
       ``reset_side`` for an AHB reset, after which the enable is still 1
       and the write answers ERROR
   * - R27
     - The order of the response in the bridge. ``reg_error`` and
       ``reg_ack`` are both registered from ``reg_req`` in the same cycle,
       and the bridge loads ``answer_error`` with ``answer_rdata`` on
       ``reg_ack`` before it raises the acknowledge that the AHB side
       synchronizes. The new term changes the value of ``reg_error`` and
       not its cycle, so an ERROR cannot reach another access.
     - none
     - No change. The new term of ``reg_error`` is built from the same
       registered inputs as the old one and meets timing with margin.
     - the AHB checks of every testbench run; ``crossings``, ``equiv``
       and ``rtl`` of the sign-off run of the change on release 1.1's
       layout (``runs/eco-1.2.rst``)

Review of the probe id rule
---------------------------

Simulation of the RTL showed a probe id in flight twice after a core reset.
The message model had let flash take every probe as it was issued, so it could
not show the case. The model was given the probe port first, and the fix was
checked there before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R28
     - A get's probe (id 0, address A) waits at the port with ``prb_ready``
       low when the return of id 0 and address A from before a core reset
       arrives. The entry counted as waiting for its record from the bank's
       candidate on, so the return was taken and the get answered. A get of
       another key took entry 0, and flash then took probe (0, A) and one
       cycle later probe (0, B). A flash back end that keys its reads by the
       probe id confuses the two.
     - major
     - An entry waits for its record only from the cycle after flash takes
       its probe, which the probe port reports to the tracker. A return that
       arrives earlier is drained and counted as stale. The rule is stated
       in ``interface.rst`` (Record returns).
     - ``tb/unit/record_side_tb.sv``, and the message model: probe port,
       "two probes in flight never share an id"

Review of the AHB port across resets
------------------------------------

Simulation of the RTL showed two faults where an AHB access meets a reset.
Each fix was checked by a test that failed on the RTL before it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R29
     - ``hresetn`` is held low for four ``hclk`` edges with the master idle,
       and the master starts a word write of ``THRESHOLD`` at the first edge
       after the pin rises. The slave runs on the synchronized reset, which
       is low for two to three more edges, so it ignored the address phase
       and its ``ahb_readyout`` stayed at the reset value 1. The write
       completed OKAY with no wait state and ``THRESHOLD`` kept its old
       value. A read there returned stale data.
     - major
     - ``ahb_slave`` keeps the starts of its last three reset edges, with
       the address, direction and size of the last one. While one is held
       ``ahb_readyout`` is low, and on the first edge out of reset the held
       address phase is decoded in place of the bus. Three edges cover the
       synchronizer's release, a late first flop included. The rule is
       stated in ``interface.rst`` (AHB-Lite).
     - ``ahb_release`` (a write and a read of ``THRESHOLD`` and a write of
       ``SENSOR_TRIM`` at edges 1 to 6 after the release), which
       ``reset_side`` ends with; ``tb/unit/ahb_tb.sv``
       (``test_first_edges``, with and without a late synchronizer release)
   * - R30
     - A word write of ``CTRL`` = 1, ``THRESHOLD`` or ``SPILL_CMD.SPILL``
       meets an ``rst_n`` pulse of three or four ``clk`` periods that falls
       up to five periods after its address phase. The core side of the
       bridge re-armed as soon as it left reset and served the request. The
       AHB side had raised that request on the armed level from before the
       reset, then saw the reset late and ended it with ERROR. The write
       landed all the same: ``CTRL.ENABLE`` was 1 and the engine took
       commands under the default hash, ``THRESHOLD`` held the new value, or
       a spill of the whole index started.
     - major
     - The core side of the bridge decides alone, and the AHB side follows
       its answer. The armed level is removed, and the acknowledge is
       cleared by the falling request instead of ``rst_n``. A request that
       finds the core in reset is answered ERROR at once and has no effect,
       and one that reaches the core after the reset is an ordinary access.
       One that was in the core when the reset came may be answered ERROR,
       and the reset then undoes it. The rule is stated in
       ``interface.rst`` (Requests that meet).
     - ``write_reset`` (three writes, the reset at ten offsets, three and
       four ``clk`` periods low), which ``reset_core`` ends with;
       ``tb/unit/ahb_tb.sv`` (``test_core_reset_write``, every write that
       reaches ``csr_block`` watched)

Review of the relocate lookup
-----------------------------

The hit latency of a relocate was read against the plan, and the change that
followed was worked through the pipeline model before the RTL changed. The
model showed the three hazards of the failing case below, each as a
counterexample of a variant that lacked one of the measures of the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R31
     - A relocate of a stored key whose address beat follows its last key
       beat at once sends its probe 9 cycles after that beat, and 9 + g
       cycles when the address beat comes g cycles later, against the limit
       of 8. The lookup waits for the command to close, which for a relocate
       is the address beat. Started at the last key beat instead, the lookup
       can bring back the record before the address beat, so the entry
       compares it with the expected address of its previous command. A miss
       is then answered before the command has closed, and a close that
       turns out bad (an extra beat, or a cut) is missed after the pointer
       was written.
     - major
     - A relocate of legal length is looked up from its last key beat. Its
       close follows through the same register into the entry and brings
       the expected address, or the bad length verdict. A matched relocate
       waits for the close before it compares the addresses, no relocate is
       answered before its close, and after a bad close it is answered
       ``bad length`` and changes nothing.
     - unit ``relocate``: probe 8 cycles after the last key beat with the
       address beat at once and 20 cycles late, and one test for each
       counterexample; the pipeline model
