Verification of hie
===================

``hie`` is verified at its ports by one self-checking testbench, ``hie_tb``
(``tb/hie_tb.sv`` and ``tb/hie_tb_pkg.sv``), written from the specification in
``interface.rst`` alone. Every response, probe and spill image is predicted by
an index model inside the testbench, and the hash and the command semantics of
that model are cross-checked against the reference model ``model/hie_ref.py``
through generated vectors. The testbench has one run for each entry of
``bench.plusargs`` in ``design.json``, each selected by ``+test``, and every
run ends with ``BENCH PASS`` or ``BENCH FAIL``. One more run,
``looping_chain``, needs a fault in a bucket macro and runs in a build of its
own (see Running). Four runs outside that list, ``ahb_release``,
``write_reset``, ``probe_ids`` and ``relocate_latency``, each repeat one step
of a listed run on its own, because the sign-off command takes at most twelve
runs.

Testbench
---------

The design stands once as ``dut`` with its default ``TRACKER_DEPTH`` of 32.
The testbench drives and watches every port from its own agents, which are
listed below. All agents of the ``clk`` domain live in one clocked process, so
that their order within a cycle is fixed.

.. list-table::
   :header-rows: 1

   * - agent
     - ports
     - behaviour
   * - command driver
     - ``cmd_*``
     - sends queued commands beat by beat with random gaps, random header and
       data bits where the specification ignores them, and a header with tag
       63 on every beat that is not a first beat; no command carries tag 63,
       so a beat taken for a header shows in its response
   * - response monitor
     - ``rsp_*``
     - random ready, scoreboard by tag, and the cycle in which each response
       first shows at the port
   * - probe monitor
     - ``prb_*``, ``rec_*``
     - random ready, matches each probe to the command that must have issued
       it, and holds the probe ids in flight
   * - flash model
     - ``rec_*``
     - answers each probe with the key stored at its record address, after a
       random delay, in random order and with random gaps; can send stale
       returns and returns whose beat count disagrees with ``rec_len``
   * - spill capture
     - ``spl_*``
     - random ready, keeps the image beats for comparison
   * - DMA model
     - ``fil_*``
     - replays captured images as a fill, with random gaps, ``fil_first`` on
       the first beat only, and optionally beats without ``fil_first`` ahead;
       cancels its transfer on request
   * - AHB master
     - ``ahb_*``
     - single transfers, random ``ahb_burst`` and ``ahb_prot``, idle cycles
       with random address and select; checks the two-cycle ERROR response;
       can drive an address phase at the last edge of an AHB reset, so that
       it is sampled at the first edge after the release
   * - through-bus
     - ``tbus_*``
     - random data every cycle, compared two ``clk`` edges later
   * - scan
     - ``scan_*``
     - ``scan_en`` held low, random ``scan_in``

The clocks start with unrelated phases (``clk`` after 0.3 of its period,
``hclk`` at 1.17 ns, ``sns_clk`` at 3.71 ns) and run at ``+period_ns``
(1.0 ns, or 0.9375 ns for the faster speed grade), 4.0 ns and 20.0 ns. Every run starts with all three resets low (16 ``clk``, 8
``hclk`` and 4 ``sns_clk`` periods), waits for ``STATUS`` bit 0, programs
the hash settings and sets ``CTRL.ENABLE``. No output is judged before the
core reset has acted, so the runs also serve gate-level simulation from a
random state.

Index model
~~~~~~~~~~~

The index model holds the 2048 bank buckets and 255 pool buckets slot by
slot, with chains, the free pool, reservations and the spilled range. Because
commands of one bank bucket are served in the order of their first beats and
no other command can touch that bucket's chain, each command is evaluated
against the model when it is queued, in first-beat order. This gives its
status, its pointer and the exact list of probes it must issue: the stored
slots of its chain whose signature and key word count equal its own, in chain
order and lowest slot first, up to the slot whose record holds the key.

Two cases cannot be decided in first-beat order, and the runs are arranged
around them:

- Pool buckets are shared by all chains. A put that may meet an empty pool is
  queued only when nothing else is in flight, because the engine may serve
  allocations of different bank buckets in any order.
- A command whose range check falls on the cycle of a spill mark may be
  served or answered ``spilled``. Commands into a range while its spill is
  being marked are therefore evaluated when their responses arrive. They are
  puts of new keys whose signatures appear nowhere in their chain, so they
  need no probe.

A record return from before a core reset that arrives while a probe of the
same id and address waits is taken by the flash model as that probe's
record, and the probe's own return then counts as the stale one, as the
specification requires.

Keys with a wanted bank, bucket and signature are made by solving the first
eight key bytes over GF(2): the CRC is affine in the key, so each key bit
flips a fixed set of hash bits. This builds overflow chains, false signature
matches and same-bucket traffic at any ``HASH_FIELDS`` setting.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - response
     - tag of a command in flight, status, pointer and opcode as predicted,
       reserved bits 0, sent only after the command's last beat
   * - one response each
     - a second response for a tag fails, and a command left without its
       response fails the run at its time-out
   * - order
     - no response overtakes an older command of the same bank bucket
   * - probe
     - the next predicted probe of the oldest command of that bank bucket
       with probes outstanding; reserved bits 0; one id for all probes of a
       command; no id reused before its record was returned; a response only
       after all its probes and their records
   * - stream rules
     - a beat, once valid, is held until taken on ``rsp``, ``prb`` and
       ``spl``; a waiting beat may be withdrawn by the core reset but never
       changes while its valid stays high; no control output is unknown after
       reset
   * - resets
     - from the fourth ``clk`` edge after ``rst_n`` falls to 256 edges after
       it rises, every ready and valid output is low and no transfer occurs;
       ``cmd_ready`` and ``fil_ready`` are low while ``CTRL.ENABLE`` is 0, and
       ``fil_ready`` while no fill was started; the AHB slave shows
       ``ahb_readyout`` high and OKAY in its reset
   * - spill image
     - every beat, ``spl_first`` and ``spl_last`` equal to the model's image;
       ``SPILL_RESULT`` counts
   * - registers
     - ``OCCUPANCY`` (slots and pool buckets) and ``ERRORS`` (stale returns,
       bad lengths) equal the model at every quiet point
   * - tracker
     - at least 32 commands hold a probe at once, the tracker depth of this
       build
   * - through-bus
     - ``tbus_out`` equals ``tbus_in`` of two edges earlier, in every run

The probe ids are checked at the ports in every run. An id is in flight from
the edge that takes its probe to the edge that takes the last beat of a
return with the same id and record address, and a core reset empties the
set. A probe taken with an id in flight fails the run, whether or not the
bench's model expects the probe.

A failure prints ``ERROR`` with the command concerned, and the run ends
40 cycles later with ``BENCH FAIL`` (``+keep_going`` lets it go on). A
watchdog ends every run at 150 us of simulated time (``+watchdog_us``).

Runs
----

Each run is a sequence of steps. A step that is a task of its own is named
here by that task.

.. list-table::
   :header-rows: 1

   * - plusargs
     - contents
   * - ``+test=workload``
     - all-hit streams of 1 to 8 beats, hit latency of gets and relocates,
       hop latency, then a sustained mix of 1500 commands of every kind for
       the power activity
   * - ``+test=reset_core``
     - ``rst_n`` in the fourth beat of an 8-beat command while lookups wait
       for their records; AHB core accesses (ERROR) and a sensor access (OKAY)
       during the reset; tail of the cut command in the first ready cycle;
       held record returns sent when their ids are reused; a second reset
       with the first beat of a command waiting and ``CTRL.ENABLE`` set late;
       a third in the middle of a fill, after which no key of the cut fill is
       found, then a new spill and a fill behind the old fill's tail;
       ``same_probe_across_reset``, ``reset_with_words_waiting``,
       ``reset_before_enable``, ``reset_before_fill_beat``,
       ``reset_under_access``, ``return_before_probe_left`` and
       ``write_reset_sweep`` (below)
   * - ``+test=reset_side``
     - ``hresetn`` with a core read in flight and a read in the first cycle
       after it, with a write in flight, and with a write in the first cycle;
       ``sns_rst_n`` with trim, code validity and code freshness; traffic runs
       throughout; then ``release_sweep`` (below)
   * - ``+test=chains``
     - a chain of four pool buckets with look-alike keys, same-key and
       same-bucket bursts, the retire sweep, deletes that empty pool buckets,
       relocates; ``HASH_FIELDS`` with a bank field that wraps from bit 63;
       ``late_relocate``, ``every_bank``, ``tail_unlink_race`` and
       ``retire_on_compare`` (below)
   * - ``+test=spill``
     - four spill and fill rounds of 8 and 256 bank buckets with commands
       streaming into the range while it is marked, a spill while spilled, a
       fill while none is, a fill that needs more pool buckets than it
       reserved, a spill command while a fill runs; ``shared_bucket_ranges``
       and ``mark_sweep`` (below)
   * - ``+test=pool``
     - the threshold interrupt, every pool bucket taken, ``full``, a fill
       refused for want of pool buckets, a fill whose reservation puts cannot
       take, reuse of a freed pool bucket, then the pool buckets of twelve
       chains emptied by deletes and the whole pool of 255 taken again
       (``OCCUPANCY`` reads 255, and the next put to a full chain is ``full``)
   * - ``+test=errors``
     - every kind of bad length, commands of 17 and 24 beats, stale and
       unexpected record returns, returns whose beat count disagrees with
       their length (also 17 to 19 beats), ``ERRORS`` clear, a fill out of
       order followed by the right one, then ``fill_error_retry``
   * - ``+test=random +seed=1``
     - six phases of random traffic with random valid and ready on all six
       streams, ready toggling every cycle in some phases, malformed commands,
       stale returns, and a spill and fill of a hot bucket
   * - ``+test=tracker``
     - lookups, each in a bank bucket of its own, held until the tracker
       refuses more, which must be at least 32 with a probe out, then 128-byte
       keys entering as entries free one at a time; ``held_relocates``
       (below)
   * - ``+test=registers``
     - reset values, read and write masks, reserved bits, read-only registers,
       ERROR responses, cycles that are no transfer, the enable lock of the hash
       settings, ``IRQ_STATUS`` and ``IRQ_ENABLE`` against ``ahb_irq``,
       ``ERRORS`` clear, the sensor registers
   * - ``+test=vectors``
     - hash vectors and a command sequence with its spill image, all from the
       reference model
   * - ``+test=looping_chain``
     - ``looping_chain``, in the fault build only (see Running); without the
       fault module the run fails at once
   * - ``+test=ahb_release``
     - ``release_sweep`` after power-up, then puts
   * - ``+test=write_reset``
     - ``write_reset_sweep`` after power-up, then puts
   * - ``+test=probe_ids``
     - ``return_before_probe_left`` after power-up
   * - ``+test=relocate_latency``
     - two stored keys of each beat count from 1 to 8, each sent a get, a put,
       a relocate answered ``relocated``, one answered ``stale`` and a
       delete, one at a time; every probe must be taken at most 8 cycles
       after the last key beat, counted as ``hit_latency_cycles`` is

Directed steps
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - run
     - contents
   * - ``same_probe_across_reset``
     - ``reset_core``
     - A get of a 40-byte key probes its record, ``rst_n`` pulses with the
       return held in flash, and the key is put again at the same record
       address. The same get then probes under the same id, and flash sends
       the old return first. The get must answer ``hit`` before its own
       return has left flash, and ``ERRORS.STALE`` must read 1 and
       ``IRQ_STATUS.STALE`` be set once both returns are in.
   * - ``reset_with_words_waiting``
     - ``reset_core``
     - ``rst_n`` pulses while a response and a probe wait at their ports with
       ready low. Both must fall with the reset, and for 300 cycles after
       ``CTRL.ENABLE`` nothing may leave. The keys are then put and found again
       under reused tags.
   * - ``reset_before_enable``
     - ``reset_core``
     - A put is offered from the start of the bucket clear, hashed for the
       hash settings that firmware restores. It must not be taken before
       ``CTRL.ENABLE`` is set. Seed and field writes after that must read back
       unchanged, and a get of the key must find it.
   * - ``reset_before_fill_beat``
     - ``reset_core``
     - With ``CTRL.ENABLE`` at 0, firmware starts a fill and the DMA presents
       its first beat, which must not be taken (``STATUS`` reads 0xB). After
       a core reset the DMA cancels its transfer. No key of the range is then
       found, and a new spill and fill of the range with other keys must
       restore exactly the new keys.
   * - ``reset_under_access``
     - ``reset_core``
     - A read of ``ID`` meets ``rst_n`` 0, 3, 6 and 9 cycles after it is
       started. Each read must end with ERROR or with the right data.
   * - ``return_before_probe_left``
     - ``reset_core``
     - A get of key K probes record A under id i, and flash holds the return
       through a core reset. K is put again at A and a key K2 of another bank
       bucket at B. With ``prb_ready`` low, a get of K offers its probe, which
       must carry i and A, and flash then sends the held return. A get of K2
       follows once the get of K is answered, or 40 cycles later, and
       ``prb_ready`` rises. The return met no probe that flash had taken, so
       it must be drained (``ERRORS.STALE`` reads 1), both gets must answer
       ``hit`` after their own probes, and the id check must hold.
   * - ``write_reset_sweep``
     - ``reset_core``
     - Writes of ``CTRL`` = 1, of ``THRESHOLD`` and of ``SPILL_CMD.SPILL``
       (``SPILL_RANGE`` at 0, the whole index), each met by ``rst_n`` low for
       exactly 3 or 4 ``clk`` periods, falling at 10 offsets from one period
       before the edge that samples the address phase to six periods after
       it. ``spl_ready`` is low meanwhile. After the clear, a write answered
       ERROR must leave ``CTRL`` at 0, ``THRESHOLD`` at 0x7FFF, ``STATUS`` at
       1 and ``SPILL_RANGE`` at 0, and ``cmd_ready`` low. A write answered
       OKAY may have landed before the reset, so either value passes. Then
       one write of each register is met by ``rst_n`` low from 3 ns before
       its address phase for 48 ``clk`` periods. Its request reaches the
       core side about 10 ns after the address phase, well inside the
       reset, so it must answer ERROR, with the same checks after the
       clear.
   * - ``release_sweep``
     - ``reset_side``
     - ``hresetn`` low for four edges, then a write of ``THRESHOLD``, a read
       of it and a write of ``SENSOR_TRIM`` with the address phase at each
       of the edges 1 to 6 after the release, at three phases of the
       release. A write answered OKAY must read back, one answered ERROR
       must leave the old value, and a read answered OKAY must return the
       register. ``SENSOR_TRIM`` writes at ``hclk`` edges 1 to 23 after
       ``sns_rst_n`` rises must read back and reach ``SENSOR_CODE`` when
       answered OKAY, and leave 0x20 when answered ERROR.
   * - ``late_relocate``
     - ``chains``
     - A key is put at A and then at C, and a relocate expecting A arrives
       last, back to back and after a pause. It must answer ``stale`` with
       the pointer at C and leave it, and a get must return C.
   * - ``every_bank``
     - ``chains``
     - One bucket row of every bank is filled with eight keys of their own
       signatures, and a second row with eight keys of one signature and word
       counts 0 to 7 in random slots. Every key and a look-alike of each of
       the second set are looked up. Nine puts of new keys then go back to
       back into each full bucket, the first and the ninth each appending one
       pool bucket while the next command of the bucket is already waiting.
       Pool lookups are then held behind a stalled probe port, every chain is
       read back, spilled with mask 0x0FF and filled again.
   * - ``tail_unlink_race``
     - ``chains``
     - A delete empties the tail pool bucket of a chain while puts into four
       other full buckets take pool buckets, started 0 to 28 cycles after the
       delete in eight rounds. Look-alikes of the new keys must then miss in
       the emptied chain without a probe, and every chain must read back.
   * - ``retire_on_compare``
     - ``chains``
     - Pairs of commands of one bucket, the older a miss or a hit, the newer
       sent 0 to 15 cycles after it with every sink ready. A response that
       enters an empty port retires its command at the edge that loads it,
       one edge before it shows, and a command's same-bucket compare is made
       three edges after its last beat is taken (edge 3 of the hit pipeline
       in ``plan.rst``). The run fails unless some pair has the older
       response loaded exactly on the newer command's compare edge.
   * - ``shared_bucket_ranges``
     - ``spill``
     - Ranges with masks 0x505 and 0x0F3, whose bits are not contiguous. Three
       bank buckets inside each range and their neighbours outside hold 11
       keys each. While the range is spilled every key inside answers
       ``spilled`` and every key outside is found. After the fill every key
       is found.
   * - ``mark_sweep``
     - ``spill``
     - Every round starts on an ``hclk`` edge at one phase of ``clk`` (see
       Core periods), and the spill command is written eight ``clk`` cycles
       later while one-beat puts into a range of 32 bank buckets stream in,
       one range check a cycle, starting one cycle later in each of four
       rounds. The last check before the mark and the first after it must be
       one cycle apart, the mark must fall on the same cycle in all four
       rounds, and the image must hold exactly the served puts. Single
       puts, alone in a one-bucket range, are then placed so that their range
       checks fall on the five cycles around the last check before the mark.
       Each must be served or answered ``spilled`` as its cycle says, the run
       fails unless the last check before the mark and the first after it
       were both met, and a served put must be in the image.
   * - ``held_relocates``
     - ``tracker``
     - Twelve keys of 1 to 8 beats are stored alone in their bank buckets,
       and each is sent one relocate whose closing beat is held until 20 to
       60 cycles after its record return. Three relocates expect the stored
       address and three another one. Three send one beat too many, and
       three are cut by the next command's first beat, which is a get of the
       same key once and a bad length command twice. The extra beats and the
       cutting beats of the bad length commands carry the stored address.
       Every probe must be taken at most 8 cycles after the last key beat,
       and every response must show after the beat that closes the relocate.
       The answers must be ``relocated``, ``stale`` and ``bad length``, and a
       get of each key must then return the new pointer after
       ``relocated`` and the old one otherwise.
   * - ``fill_error_retry``
     - ``errors``
     - Two bank buckets hold chains of two pool buckets and one, and are
       spilled. Six fills of their images then fail after the first chain
       and its two pool buckets are written: in even rounds the reservation
       is one bucket short, in odd rounds the last beat lacks ``fil_last``.
       After each error ``STATUS`` must read the range spilled and no fill
       running, ``OCCUPANCY`` must read the slots and pool buckets of the
       spill's state, and a key of the range must answer ``spilled``. The
       seventh fill is the right one, and every key must then be found.
   * - ``looping_chain``
     - ``looping_chain``
     - A bank bucket is given 27 keys, so its chain holds three pool
       buckets, and the fault module makes the tail's link point to the
       first pool bucket. A put of a key of a signature of its own and a get
       of a false match of a key in the second pool bucket must each answer
       ``chain error`` within 8000 cycles, the get after one probe on each
       of its 85 laps, twice over. Gets of stored keys and two updates must be
       served between and after them. ``IRQ_STATUS.CHAIN_ERROR`` and
       ``ahb_irq`` must be set and clear. A spill of the bucket must then
       end at the loop with an empty fifth bucket and four pool buckets in
       ``SPILL_RESULT``, and after the fill every key must be found.

Protocol models
---------------

``models.rst`` asks for these testbench tests.

.. list-table::
   :header-rows: 1

   * - model case
     - run and step
   * - core reset with a probe outstanding, the same get under the same id
       and address, old return first
     - ``reset_core``, ``same_probe_across_reset``
   * - core reset while a started fill's first beat waits, the DMA cancelling,
       then spill and fill again
     - ``reset_core``, ``reset_before_fill_beat``
   * - spilled mark in the cycle of a range check (R5)
     - ``spill``, ``mark_sweep``
   * - older command of a bucket retiring in the cycle of the newer one's
       compare (R9)
     - ``chains``, ``retire_on_compare``
   * - two puts of different keys to a bank bucket whose chain is full
     - ``chains``, ``every_bank``
   * - delete that empties the tail pool bucket while another bank bucket
       takes pool buckets
     - ``chains``, ``tail_unlink_race``
   * - returns whose ids are reused after a core reset (R3)
     - ``reset_core``, held record returns
   * - fill error after the bank bucket was written, then the same fill
       again (R17)
     - ``errors``, ``fill_error_retry``
   * - walk round a looping chain, and a delete of the key in the bucket
       that closes the loop (R18)
     - ``looping_chain``, the walks round the loop; no delete in the loop
   * - relocate whose record is compared before its address beat (R31)
     - unit ``relocate``, tags 4 and 5
   * - relocate of an absent key answered before its address beat (R31)
     - unit ``relocate``, tag 7
   * - relocate whose close is bad after its lookup (R31)
     - unit ``relocate``, tags 8, 9 and 11

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - finding
     - covered by
   * - R1 key buffer throughput
     - ``workload``: the figures ``short_key_cycles_per_cmd`` and
       ``long_key_bytes_per_cycle`` over all-hit streams of 1 to 8 beats
   * - R2 registered ready inputs
     - ``random``: random and toggling ready on ``rsp``, ``prb`` and ``spl``
       with the hold check; a repeated or lost probe fails the probe check or
       leaves a command without its response
   * - R3 stale record after a reset
     - ``reset_core``: the returns of probes issued before the reset are held
       and each is sent just before the record of a new probe with the same
       id; the run fails if no id was reused; ``ERRORS.STALE`` and
       ``IRQ_STATUS.STALE``; ``same_probe_across_reset`` for the same id and
       address, and ``return_before_probe_left`` for a return that arrives
       before flash has taken the probe
   * - R4 tail of a cut command or fill
     - ``reset_core``: the rest of an 8-beat command is offered in the first
       ready cycle, and the rest of a cut fill ahead of the next fill
   * - R5 range check on the mark cycle
     - ``spill``: the marked windows of the four rounds, and ``mark_sweep``
   * - R6 fill with the pool short
     - ``pool``: fill refused with no beat taken, range still spilled, then a
       fill whose reservation a put cannot take
   * - R7 power grid
     - not a testbench item: the sign-off grid and IR checks
   * - R8 long keys with the tracker nearly full
     - ``tracker``
   * - R9 retire on the compare cycle
     - ``chains``: pairs of same-bucket commands with the second sent 0 to 11
       cycles after the first, and pairs held behind a stalled response for 0
       to 13 cycles, each finished within 600 cycles; ``retire_on_compare``
       for the exact cycle
   * - R10 hit and hop latency
     - ``workload``: the figures ``hit_latency_cycles`` and
       ``hop_latency_cycles``; ``relocate_latency`` for every opcode
   * - R11 relocate behind a newer put
     - ``chains``: ``late_relocate``, and relocates with a wrong expected
       address in the bursts and at the end of the run
   * - R12 ranges over ``{bank, bucket}``
     - ``spill``: ``shared_bucket_ranges``; ``chains``: ``every_bank`` (mask
       0x0FF); ``registers``: bucket 17 of every bank
   * - R13 pool buckets freed by deletes
     - ``pool``: the whole pool taken again after deletes; ``chains``:
       deletes that empty the middle and the tail pool bucket, and
       ``tail_unlink_race``
   * - R14 commands before the hash settings
     - ``reset_core``: the late enable and ``reset_before_enable``;
       ``registers``: the enable lock of the hash settings
   * - R15 reset release across flops
     - ``reset_core``: ``reset_with_words_waiting``; the reset window and
       hold checks of every run
   * - R16 tail of a fill after a core reset
     - ``reset_core``: the cut fill and ``reset_before_fill_beat``
   * - R17 pool buckets of a failed fill
     - ``errors``: ``fill_error_retry``
   * - R18 walk round a looping chain
     - ``looping_chain`` with the fault module
   * - R31 relocate looked up before its address beat
     - the unit testbench ``relocate`` (see Unit testbenches)

Goal figures
------------

The workload run prints each figure as ``FIGURE name value``. During the
measurements the sinks are always ready, the flash model answers in the next
cycle without gaps, and the command stream never pauses.

.. list-table::
   :header-rows: 1

   * - figure
     - measurement
   * - ``short_key_cycles_per_cmd``
     - gets of stored keys of 1 and of 2 beats (4 to 32 bytes), in streams of
       48 commands, then a window of 480, then 16; the least-squares slope of
       first-beat cycles against command number and that of the sorted
       response cycles; the larger slope, worse of the two streams
   * - ``long_key_bytes_per_cycle``
     - the same with keys of exactly 3 to 8 full beats and a window of 192;
       key bytes of the window over window length times slope; worst stream
   * - ``hit_latency_cycles``
     - single gets, and single relocates whose address beat follows the last
       key beat at once, with nothing else in flight, two keys of each beat
       count whose only signature match is in their bank bucket; cycles from
       the edge that takes the last key beat to the edge that takes the
       probe; largest value
   * - ``hop_latency_cycles``
     - one bank bucket with four pool buckets, every key with a signature of
       its own; the same latency for the first key of each bucket; largest
       increase from one bucket to the next
   * - ``mix_start_ns``, ``mix_end_ns``
     - the window of the sustained mix, for the power analysis

The keys of the streams are random, so two of them can share a bank bucket and
be served one after the other, as in real traffic.

Reference model and vectors
---------------------------

``model/hie_ref.py`` implements the CRC-64, the field extraction with
wrapping offsets and the index semantics (chains, first free slot along the
chain, pool append and unlink, spill images, fill with reservations, every
status) in plain Python. ``python3 -m unittest test_hie_ref`` in ``model/``
checks the CRC against the ECMA-182 check value of ``123456789``
(``0x6C40DF5F0B497347``), the bytewise CRC against the bitwise one, the key
solver, and the index against hand-worked cases.

``python3 model/gen_vectors.py`` writes ``tests/cases``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``crc_vectors.hex``
     - 48 keys of 1 to 128 bytes with seeds and field offsets, their hash,
       bank, bucket and signature
   * - ``commands.hex``
     - settings, then 123 commands (plain keys, a chain with false matches,
       update, relocate, deletes that empty a pool bucket) with their expected
       status and pointer
   * - ``spill.hex``
     - the spill image of two bank buckets at the end of that sequence

The ``vectors`` run checks the testbench's hash against the first file, plays
the sequence with the testbench's model checked against the expected answers
and the design checked against the model, and compares the design's spill
image with the third file.

Running
-------

The sign-off command builds the testbench with Verilator and runs each entry
of ``bench.plusargs`` in ``design.json``. ``python3 tools/sim/run_bench.py
--out DIR`` runs the same entries four-state in the simulator (the
``bench-4state`` target of ``tools/sim/sim.mk``), and ``--run
'+test=NAME'`` runs one outside the list. ``make check-bench-period
BENCH_PERIOD=0.9375`` runs the design and bench checks of the sign-off command
from a copy of ``design.json`` in which only the period of ``clk`` differs,
and ``run_bench.py --design`` takes the same copy. For a run by hand with
Verilator, the file list is the kit's sequential cell models (for the clock
gate cell), the RTL of ``design.json`` with
``macros/thermal_sensor/thermal_sensor.v`` in place of the sensor stub,
``tb/models/*.sv``, then the two testbench files::

   verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
     --timescale 1ns/1ps -f FILES --top-module hie_tb -Mdir build/bench/obj
   build/bench/obj/Vhie_tb +test=spill +period_ns=1

No port can make a chain loop, so the ``looping_chain`` run needs a fault
build. ``tb/chain_fault_tb.sv`` holds the testbench as ``bench`` and, when the
run asks for it, writes the link of the chain's tail in the pool macro's
memory model. It is built as above with ``tb/chain_fault_tb.sv`` added after
the testbench files and ``--top-module chain_fault_tb``, and run with
``+test=looping_chain``. The sign-off bench cannot hold it, because a bench
there must not reach inside ``dut``, so it is not an entry of
``bench.plusargs`` and counts for neither mutants nor coverage.

Results
-------

The runs on the RTL, with the testbench's own SRAM models and the sensor
model, took these times, measured while other jobs kept the machine's load
average near 12. The Verilator times are those of the runs in the sign-off
command's bench check, which took 58 s with its build. The four-state times
are those of the simulator, its build included.

.. list-table::
   :header-rows: 1

   * - run
     - simulated time
     - Verilator
     - simulator, four states
   * - ``workload``
     - 21 us
     - pass, 0.86 s
     - pass, 2.0 s
   * - ``reset_core``
     - 13 us
     - pass, 0.51 s
     - pass, 0.9 s
   * - ``reset_side``
     - 2 us
     - pass, 0.07 s
     - pass, 0.6 s
   * - ``chains``
     - 28 us
     - pass, 0.84 s
     - pass, 2.2 s
   * - ``spill``
     - 41 us
     - pass, 0.97 s
     - pass, 2.0 s
   * - ``pool``
     - 42 us
     - pass, 1.60 s
     - pass, 2.1 s
   * - ``errors``
     - 7 us
     - pass, 0.21 s
     - pass, 1.3 s
   * - ``random +seed=1``
     - 24 us
     - pass, 0.53 s
     - pass, 1.4 s
   * - ``tracker``
     - 2 us
     - pass, 0.13 s
     - pass, 0.4 s
   * - ``registers``
     - 7 us
     - pass, 0.24 s
     - pass, 0.6 s
   * - ``vectors``
     - 3 us
     - pass, 0.17 s
     - pass, 0.4 s
   * - ``looping_chain``, fault build
     - 7 us
     - pass, 0.20 s
     - pass, 0.7 s

The eleven runs above took 6.1 s together in Verilator and 13.1 s in the
simulator. The ``errors`` row and the fault build were measured again after
the fixes of R17 and R18, the ``errors`` run in the sign-off command's bench
check and the fault build by hand. A twelfth run, ``random +seed=2``, repeats the random run with a
second seed; seeds 2 to 9 of that run passed in Verilator. The figures were ``short_key_cycles_per_cmd`` 2,
``long_key_bytes_per_cycle`` 16, ``hit_latency_cycles`` 8 and
``hop_latency_cycles`` 2, all within their goals.

Fault check
~~~~~~~~~~~

Each directed step and each added check was run once against a scratch copy
of the RTL with one fault, switched on by a plusarg, and once without it. The
copy is not kept. A step inside a longer run was reached with
``+keep_going``, or with the fault switched on only from the step's start.

.. list-table::
   :header-rows: 1

   * - step or check
     - fault
     - first error reported
   * - ``same_probe_across_reset``
     - a drained return with the id and address of the last taken one is
       not counted
     - ``ERRORS`` reads 0, expected 1
   * - ``reset_with_words_waiting``
     - ``rsp_valid`` kept through the core reset
     - valid high during core reset
   * - hold check under reset
     - the response word cleared one cycle before its valid
     - response changed while its valid stayed high
   * - ``reset_before_enable``
     - ``cmd_ready`` not gated by ``CTRL.ENABLE``
     - ``cmd_ready`` high while ``CTRL.ENABLE`` is 0
   * - ``reset_before_enable``
     - seed writes taken while enabled
     - seed low reads the value written while enabled
   * - ``reset_before_fill_beat``
     - ``fil_ready`` not gated by ``CTRL.ENABLE``
     - ``fil_ready`` high while ``CTRL.ENABLE`` is 0
   * - ``reset_before_fill_beat``
     - spill engine state kept through the core reset
     - ``fil_ready`` high with no fill started
   * - ``reset_under_access``
     - an access waiting for the core is not ended when the core enters
       reset
     - AHB access never completed
   * - cut fill in ``reset_core``
     - bucket clear skipped from this step on
     - probe that no command in flight expects, for a key of the cut fill
   * - ``late_relocate``
     - the expected old address ignored
     - ``relocated`` where ``stale`` was expected
   * - ``every_bank``
     - no same-bucket hold
     - response overtook the older command of its bank bucket
   * - ``every_bank``
     - a pool candidate dropped while the probe port is busy
     - time-out with commands in flight
   * - ``tail_unlink_race``
     - an emptied pool bucket freed without the unlink
     - probe that no command in flight expects
   * - ``retire_on_compare``
     - the compare counts a retiring entry and the waiter waits for a
       retire event
     - no response within 600 cycles
   * - ``shared_bucket_ranges``
     - the walk counts through the masked bits
     - ``IRQ_STATUS.SPILL_DONE`` never set
   * - ``mark_sweep``
     - the drain ignores the register after the range check, with no settle
       cycle
     - image of the single put checked on the mark lacks its key
   * - ``mark_sweep`` at 0.9375 ns
     - a testbench copy whose rounds start on the next ``hclk`` edge, at any
       phase (seeds 3 to 7)
     - last check before the mark at 27 in a stream round and at 26 in round
       0, and in three seeds a single put checked at 27 answered ``spilled``
       against the mark after 27
   * - spill command during a fill
     - not refused outside idle
     - ``IRQ_STATUS.CMD_ERROR`` never set
   * - whole pool after deletes
     - buckets freed by the tracker not returned
     - ``OCCUPANCY`` reads 255 pool buckets, expected 181
   * - commands of 17 and 24 beats
     - the beat counter wraps
     - a 24-beat command answered ``miss``
   * - returns of 17 to 19 beats
     - a saturated beat counter ends the compare as a match
     - ``hit`` where ``miss`` was expected
   * - tracker depth
     - mutant 104 (one entry never allocated)
     - 31 commands held a probe
   * - ``held_relocates``
     - the RTL before the relocate was looked up from its last key beat
     - no record return within 2000 cycles of the first held relocate
   * - ``held_relocates``
     - a bad close ignored by an entry that waits for its close
     - the get after a relocate with one beat too many probes the moved
       record
   * - ``held_relocates``
     - an entry that waits for its close goes on without it
     - ``stale`` where ``relocated`` was expected
   * - ``fill_error_retry``
     - the frozen RTL (commit 02e7b56), whose fill error leaves the written
       buckets in place
     - OCCUPANCY reads 93 slots and 2 pool buckets after the first fill
       error, expected 66 and 0
   * - ``looping_chain``
     - the frozen RTL, whose walks have no hop limit
     - the put of a key that the loop does not hold has no response within
       8000 cycles
   * - ``looping_chain``
     - built without the fault module
     - no loop was made in the pool macro

Mutants
~~~~~~~

The mutant check of the sign-off command, run on the twelve runs, passed
with 29 of 30 mutants caught among those drawn over all modules (one more
was set aside by its rule for RAM pins and scan mode) and 16 of 20 in control
logic. Survivors of earlier draws are caught by these directed steps.

.. list-table::
   :header-rows: 1

   * - change
     - answer
   * - enable of the bank 1 pointer macro stuck at 1
     - ``every_bank``: the link write of an append then also writes the
       pointer of slot 0, and the get of that key probes the wrong record
   * - first-match index of bank 4
     - ``every_bank``: a key alone in slot 4 or 6 of its row is read from the
       wrong slot
   * - next-match search of bank 6
     - ``every_bank``: one signature under every word count makes the search
       go through every slot of the row
   * - tracker entry 5 taken with every allocation but its own
     - ``tracker``: only 31 commands hold a probe

The survivors of the current draw are these.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
   * - 9
     - sensor read data loaded on writes of the sensor registers too
       (``ahb_slave.sv`` line 158)
   * - 99
     - bridge answer data loaded when the core reset meets the register
       block's answer (``ahb_bridge.sv`` line 131)
   * - 102
     - bank number of a fill's pointer writes not loaded again
       (``spill_engine.sv`` line 444)
   * - 105
     - held trim reloaded in every ``hclk`` cycle (``sensor_if.sv`` line
       123)
   * - 106
     - reset of ``done_address`` in ingest lost (``cmd_ingest.sv`` line 208)

No port can show any of them:

- Mutant 9 loads ``ahb_rdata`` with the sensor code or trim at the address
  phase of a write of ``SENSOR_CODE`` or ``SENSOR_TRIM``. Only the write's
  data phase and the idle cycles after it see the value, because every read
  that completes with OKAY loads ``ahb_rdata`` first, a sensor read at its
  address phase and a core read when the bridge answers. AHB read data is
  defined only in the data phase of a read that completes with OKAY.
- Mutant 99 loads the bridge's answer data from the register block when the
  core reset reaches the bridge in the cycle in which the register block
  answers. The access completes with ERROR in both cases, and only
  ``ahb_rdata`` during and after that ERROR response differs. A read that
  completes with OKAY has been served by the register block, whose answer
  is loaded for it, and read data has no meaning in an ERROR response. The
  core resets of the testbench are not placed on that cycle.
- Mutant 102 drops the load of the request's bank number in the fill's
  pointer step. The row write that starts every image has already loaded the
  same number, and nothing changes it in between, so no request changes.
- Mutant 105 reloads the held trim with the written trim in every ``hclk``
  cycle and turns the toggle every cycle, so the sensor takes the same trim,
  only sooner. The specification bounds that time from above only, and a
  simulation has no metastability to show the broken hold of the crossing.
- Mutant 106 lets ``done_address`` load ``(cut | close) & looked_up_q`` in
  reset as well. ``looked_up_q``, ``head_valid`` and ``open_q`` are reset,
  so that term is 0 from the first edge at which the synchronized core reset
  is low, and the register is 0 from the second edge on. The one pulse that
  it can carry between those edges, from a relocate closed just before the
  reset, reaches ``hash_fields`` at the second edge. A reset lasts at least
  three edges with the clock running (``interface.rst``), so
  ``fields_address`` is still held low there. The pulse also loads
  ``fields_entry``, ``fields_bad`` and ``fields_expect``, but the tracker
  uses them only while ``fields_valid`` or ``fields_address`` is high, and
  the edge that raises either flag loads them again.

Coverage
~~~~~~~~

The coverage check of the sign-off command, run on the twelve runs, reached
98.61% of lines (1913 of 1940) and 98.69% of branches (756 of 766). No
exclusion is configured, because an exclusion matches the text of a line, and
each line below, or another line of the same text, also holds covered points.
The points not reached are these.

.. list-table::
   :header-rows: 1

   * - place
     - reason
   * - ``ahb_bridge.sv`` line 68
     - A new request while the acknowledge of the last one is still high.
       The acknowledge falls less than three ``clk`` periods after the
       request, and a new request samples it at least one ``hclk`` period
       after the request fell, so the branch cannot be reached at the core
       periods that the testbench runs.
   * - ``bank_unit.sv`` line 545, ``pool_unit.sv`` line 760,
       ``spill_engine.sv`` line 496
     - the default item of a state case, where every state code has its own
       item
   * - ``order_tracker.sv`` line 426, ``pool_unit.sv`` lines 571 and 625
     - A walk that reaches its hop limit, and the tracker's answer to it.
       Only a looping chain gets there, and only the ``looping_chain`` run
       of the fault build makes one.
   * - ``order_tracker.sv`` line 443
     - The chain error arm after an insert. An insert follows a lookup of
       the same command that found the end of the chain, so it never meets
       a loop, and the units answer it only with inserted or tail full.
   * - ``pool_unit.sv`` line 354
     - A row write from the spill engine. It sends row writes to the banks
       only, and a fill places pool rows by allocation.
   * - ``spill_engine.sv`` line 428
     - A refused allocation during a fill. A pool image is allocated only
       while the fill's reservation has a bucket left.

Core periods
~~~~~~~~~~~~

The faster speed grade runs ``clk`` at 0.9375 ns, while ``hclk`` and
``sns_clk`` keep 4.0 ns and 20.0 ns. The testbench takes the core period from
``+period_ns``. Latencies, throughput, time-outs and waits of the core domain
are counted in ``clk`` cycles, so the goal figures mean the same at both
periods, and ``mix_start_ns`` and ``mix_end_ns`` are simulated times, as the
power analysis reads them. Three parts rested on ``clk`` being exactly a
quarter of ``hclk`` and failed or ran off period at 0.9375 ns.

.. list-table::
   :header-rows: 1

   * - part
     - fault at 0.9375 ns
     - handling
   * - ``clk`` generator
     - A plain delay of half a period is rounded to 469 ps on every toggle,
       so the clock ran at 0.938 ns.
     - Each edge is placed on the whole picosecond at or below its exact
       time. Periods of 937 and 938 ps alternate, and the mean is exact.
   * - ``mark_sweep``
     - The single puts were judged against the mark found in the first
       stream round. The mark falls a fixed number of ``clk`` edges after
       the ``hclk`` edge that sends the spill command across, so it stays on
       one cycle only while every round starts at the same phase of both
       clocks. At 0.9375 ns the phase moved from round to round, and a single
       put checked one cycle after the mark was served.
     - Every round starts on an ``hclk`` edge a whole number of ``clk``
       periods after the first round's, which is every edge at 1.0 ns and
       every fifteenth at 0.9375 ns. The crossing then meets the same order of
       edges, and the mark falls on the same cycle. The four stream rounds
       must find it on the same cycle, or the run fails.
   * - write after a core reset in ``reset_core``
     - The write was queued 3.95 ns before the release, counted from the
       fall of ``rst_n``. For pulses of four cycles or fewer that time lies
       before the fall, and the simulator stopped on the negative delay.
     - The time is counted from the ``clk`` edge that starts the pulse, and
       a pulse too short for it starts as many edges later as it needs.

The single puts cannot find the mark in their own round, because any second
command in the range would keep the drain waiting and hide the case under
test. A simulation without delays decides each crossing by the order of the
two clocks' edges alone, so rounds at one phase see the mark on one cycle.
In the four resets of ``reset_core`` that write a hash setting, the address
phase was sampled 0.4 to 3.9 ns after the release at 0.9375 ns, which is the
first ``hclk`` edge after it.

``tb/unit/ahb_tb.sv`` takes ``+period_ns`` for its ``clk`` in the same way,
with 1.0 ns when none is given. The other unit testbenches run at their own
periods.

.. list-table::
   :header-rows: 1

   * - run
     - 1.0 ns
     - 0.9375 ns
   * - design and bench checks of the sign-off command
     - 17 of 17 bench items, mark after check 25
     - 17 of 17 bench items, mark after check 26
   * - goal figures
     - 2 cycles a command, 16 bytes a cycle, hit 8 cycles, hop 2 cycles
     - the same
   * - mutants
     - not run on the current RTL
     - as under Mutants
   * - coverage
     - not run on the current RTL
     - as under Coverage
   * - four-state runs, fault build
     - 12 of 12, ``looping_chain`` passed
     - 12 of 12, ``looping_chain`` passed
   * - ``random`` with seeds 2 to 9 in Verilator
     - all passed
     - all passed
   * - ``ahb_tb`` with seeds 1 to 3
     - 21,847 to 21,902 checks, passed
     - 20,799 to 20,909 checks, passed

Release 1.2
-----------

Release 1.2 answers ERROR to a write of ``HASH_SEED_LO``, ``HASH_SEED_HI`` or
``HASH_FIELDS`` while ``CTRL.ENABLE`` is 1 (``interface.rst``, Registers).
The testbench checks the change in the runs below. Its AHB master can also
put a request's address phase into the data phase of the one before it, and a
request marked so that goes out alone fails the run.

.. list-table::
   :header-rows: 1

   * - run
     - checks of the change
   * - ``+test=registers``
     - each of the three registers written in the transfer right after the
       write that sets ``CTRL.ENABLE`` answers ERROR and reads back
       unchanged, and right after the write that clears it answers OKAY and
       reads back the new value; the writes while enabled that expected OKAY
       expect ERROR; ``IRQ_ENABLE`` and ``SPILL_RANGE`` still take writes
       while enabled
   * - ``+test=reset_core``
     - in five core resets taken while ``CTRL.ENABLE`` is 1, a write of one
       of the three registers in turn has its address phase on the first
       ``hclk`` edge after ``rst_n`` rises; either answer is taken, the write
       is repeated until it answers OKAY (at most eight times), and the
       register must read back the new value, which shows that
       ``CTRL.ENABLE`` left the reset at 0; the writes of
       ``reset_before_enable`` that expected OKAY expect ERROR
   * - ``+test=reset_side``
     - after an AHB reset ``CTRL.ENABLE`` is still 1, so a ``HASH_FIELDS``
       write in the first cycle after it answers ERROR and leaves the value,
       and a ``HASH_SEED_HI`` write cut by the reset leaves it too
   * - ``tb/unit/ahb_tb.sv``
     - the three writes while enabled expect ERROR, and each register is
       written right after a ``CTRL`` write that sets or clears the enable

Each of the five writes after a core reset reaches the core after the reset,
since the core side of the bridge decides alone, and answers OKAY at the
first try.

On the release 1.1 RTL the testbench fails, as it must. With
``+keep_going`` ``registers`` stops at 6 checks (three writes right after the
enable and three writes while enabled, each answered OKAY), ``reset_core`` at
3 and ``reset_side`` at 1, and the unit ``ahb_tb`` at 6 of its 21,822 checks.

The change's own sign-off run of lock, design, bench, mutants and coverage
passed: 30 of 30 mutants and 17 of 20 in
control logic caught, with the same three control survivors as the release,
and 98.58% of lines and 98.65% of branches covered. No mutant of that draw
lies in the new term of ``reg_error``. Eight faults planted by hand in a copy
of the release 1.2 RTL were run in the four-state simulator; seven were caught
(the enable term dropped, each register's term dropped, reads refused,
``IRQ_ENABLE`` refused as well, ``CTRL.ENABLE`` not cleared by the reset, and
``HASH_SEED_LO`` written while enabled). The eighth, a refusal judged on
``CTRL.ENABLE`` one cycle late, passes every run. An access reaches the core
only after the bridge has answered the one before it, so no port should be
able to show it, but that was not proved.

Unit testbenches
----------------

``tb/unit`` holds seven unit testbenches (``ahb``, ``bank_side``,
``hash_crc64``, ``record_side``, ``relocate``, ``sensor_if``, ``sram``), each
with its file list. ``make unit-benches`` runs every one once, one line a
bench, and fails if any does. Release 1.1 had left three of them behind: ``sram`` and
``bank_side`` now list the clock gate wrapper and drive the SRAM wrappers'
clock enable and test enable (a write with the gate closed is dropped, one
through the test enable is taken), ``ahb`` connects the chain error event and
checks eight-bit interrupt registers, and ``bank_side`` expects a pool
candidate to carry its walk's hop count.

``record_side`` runs the tracker with the banks, the pool, the probe and
record ports and the key compare, and drives commands at the tracker's
allocation and hashed stage as ingest would. Its flash model fails the run
when it takes a probe whose id an earlier probe still holds, unless a core
reset came between. The test holds a get's probe at the
port while the return of the same id and address from before a core reset
arrives (R28 of the design review). That return must be drained and counted
as stale, the get answered only after flash took its probe, and a get of
another key must probe under another id. ``bank_side`` checks that the probe
port reports exactly the probe that flash took at each edge.

``relocate`` drives the whole engine at 1.0 ns with a flash model that
returns each record two cycles after its probe. It checks the relocate cases
of R31: the probe of a first-bucket hit at most 8 cycles after the last key
beat, with the address beat at once and 20 cycles late, a record compared
before the address beat (answered ``relocated``, where the entry's earlier
expected address would give ``stale``), a miss with a late address beat
answered only after that beat, and a bad close by an extra beat or by a cut
after the compare (answered ``bad length``, with the pointer unchanged). On
the RTL before R31 it fails with the probe 9 cycles after the last key beat,
and 29 with the address beat 20 cycles late.
