Verification of hie
===================

``hie`` is verified at its ports by one self-checking testbench, ``hie_tb``
(``tb/hie_tb.sv`` and ``tb/hie_tb_pkg.sv``), written from the specification in
``interface.rst`` alone. Every response, probe and spill image is predicted by
an index model inside the testbench, and the hash and the command semantics of
that model are cross-checked against the reference model ``model/hie_ref.py``
through generated vectors. The testbench has twelve runs, each selected by
plusargs, and every run ends with ``BENCH PASS`` or ``BENCH FAIL``.

Testbench
---------

The design stands once as ``dut`` with its default ``TRACKER_DEPTH``. The
testbench drives and watches every port from its own agents, which are listed
below. All agents of the ``clk`` domain live in one clocked process, so that
their order within a cycle is fixed.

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
     - random ready, scoreboard by tag
   * - probe monitor
     - ``prb_*``
     - random ready, matches each probe to the command that must have issued it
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
       the first beat only, and optionally beats without ``fil_first`` ahead
   * - AHB master
     - ``ahb_*``
     - single transfers, random ``ahb_burst`` and ``ahb_prot``, idle cycles
       with random address and select; checks the two-cycle ERROR response
   * - through-bus
     - ``tbus_*``
     - random data every cycle, compared two ``clk`` edges later
   * - scan
     - ``scan_*``
     - ``scan_en`` held low, random ``scan_in``

The clocks start with unrelated phases (``clk`` at 0.3 ns, ``hclk`` at
1.17 ns, ``sns_clk`` at 3.71 ns) and run at ``+period_ns`` (1.0 ns), 4.0 ns
and 20.0 ns. Every run starts with all three resets low (16 ``clk``, 8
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
       ``spl``; no control output is unknown after reset
   * - resets
     - from the fourth ``clk`` edge after ``rst_n`` falls to 256 edges after
       it rises, every ready and valid output is low and no transfer occurs;
       ``cmd_ready`` is low while ``CTRL.ENABLE`` is 0 and ``fil_ready`` while
       no fill was started; the AHB slave shows ``ahb_readyout`` high and OKAY
       in its reset
   * - spill image
     - every beat, ``spl_first`` and ``spl_last`` equal to the model's image;
       ``SPILL_RESULT`` counts
   * - registers
     - ``OCCUPANCY`` (slots and pool buckets) and ``ERRORS`` (stale returns,
       bad lengths) equal the model at every quiet point
   * - through-bus
     - ``tbus_out`` equals ``tbus_in`` of two edges earlier, in every run

A failure prints ``ERROR`` with the command concerned, and the run ends
40 cycles later with ``BENCH FAIL`` (``+keep_going`` lets it go on). A
watchdog ends every run at 150 us of simulated time (``+watchdog_us``).

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - contents
   * - ``+test=workload``
     - all-hit streams of 1 to 8 beats, hit and hop latency, then a sustained
       mix of 1500 commands of every kind for the power activity
   * - ``+test=reset_core``
     - ``rst_n`` in the fourth beat of an 8-beat command while lookups wait
       for their records; AHB core accesses (ERROR) and a sensor access (OKAY)
       during the reset; tail of the cut command in the first ready cycle; held record
       returns sent when their ids are reused; a second reset with the first
       beat of a command waiting and ``CTRL.ENABLE`` set late; a third in the
       middle of a fill, then a new spill and a fill behind the old fill's tail
   * - ``+test=reset_side``
     - ``hresetn`` with a core read in flight and a read in the first cycle
       after it, with a write in flight, and with a write in the first cycle;
       ``sns_rst_n`` with trim, code validity and code freshness; traffic runs
       throughout
   * - ``+test=chains``
     - a chain of four pool buckets with look-alike keys, same-key and
       same-bucket bursts, the retire sweep, deletes that empty pool buckets,
       relocates; ``HASH_FIELDS`` with a bank field that wraps from bit 63
   * - ``+test=spill``
     - four spill and fill rounds of 8 and 256 bank buckets with commands
       streaming into the range while it is marked, a spill while spilled, a
       fill while none is, and a fill that needs more pool buckets than it
       reserved
   * - ``+test=pool``
     - the threshold interrupt, every pool bucket taken, ``full``, a fill
       refused for want of pool buckets, a fill whose reservation puts cannot
       take, reuse of a freed pool bucket
   * - ``+test=errors``
     - every kind of bad length, stale and unexpected record returns, returns
       whose beat count disagrees with their length, ``ERRORS`` clear, a fill
       out of order followed by the right one
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - six phases of random traffic with random valid and ready on all six
       streams, ready toggling every cycle in some phases, malformed commands,
       stale returns, and a spill and fill of a hot bucket
   * - ``+test=tracker``
     - lookups held until the tracker refuses more, then 128-byte keys entering
       as entries free one at a time
   * - ``+test=registers``
     - reset values, read and write masks, reserved bits, read-only registers,
       ERROR responses, cycles that are no transfer, the enable lock of the hash
       settings, ``IRQ_STATUS`` and ``IRQ_ENABLE`` against ``ahb_irq``,
       ``ERRORS`` clear, the sensor registers
   * - ``+test=vectors``
     - hash vectors and a command sequence with its spill image, all from the
       reference model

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
     - ``random`` (both seeds): random and toggling ready on ``rsp``, ``prb``
       and ``spl`` with the hold check; a repeated or lost probe fails the
       probe check or leaves a command without its response
   * - R3 stale record after a reset
     - ``reset_core``: the returns of probes issued before the reset are held
       and each is sent just before the record of a new probe with the same
       id; the run fails if no id was reused; ``ERRORS.STALE`` and
       ``IRQ_STATUS.STALE``
   * - R4 tail of a cut command or fill
     - ``reset_core``: the rest of an 8-beat command is offered in the first
       ready cycle, and the rest of a cut fill ahead of the next fill
   * - R5 range check on the mark cycle
     - ``spill``: commands stream back to back into the range while the spill
       is written, at four phases; the answers must switch once from served to
       ``spilled``, and the image must hold exactly the served commands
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
       to 13 cycles; each must finish within 600 cycles
   * - R10 hit and hop latency
     - ``workload``: the figures ``hit_latency_cycles`` and
       ``hop_latency_cycles``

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
     - single gets with nothing else in flight, two keys of each beat count
       whose only signature match is in their bank bucket; cycles from the
       edge that takes the last key beat to the edge that takes the probe;
       largest value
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
of ``bench.plusargs`` in ``design.json``. ``make bench-4state`` runs the same
entries four-state in the simulator (``tools/sim``). For a run by hand with
Verilator, the clock gate cell needs a model, which the sign-off command
supplies::

   verilator --binary --timing --top-module hie_tb -f FILES -o hie_tb
   obj_dir/hie_tb +test=spill +period_ns=1.0

Results
-------

The twelve runs on the RTL, with the testbench's own SRAM models and the
sensor model, took these wall-clock times:

.. list-table::
   :header-rows: 1

   * - run
     - Verilator
     - simulator, four states
   * - ``workload``
     - pass, 0.63 s
     - pass, 1.4 s
   * - ``reset_core``
     - pass, 0.13 s
     - pass, 0.6 s
   * - ``reset_side``
     - fail, 0.06 s
     - fail, 0.4 s
   * - ``chains``
     - pass, 0.41 s
     - pass, 0.9 s
   * - ``spill``
     - pass, 0.74 s
     - pass, 1.3 s
   * - ``pool``
     - pass, 0.75 s
     - pass, 1.4 s
   * - ``errors``
     - pass, 0.09 s
     - pass, 0.5 s
   * - ``random +seed=1``
     - pass, 0.73 s
     - pass, 1.1 s
   * - ``random +seed=2``
     - pass, 0.32 s
     - pass, 1.5 s
   * - ``tracker``
     - pass, 0.09 s
     - pass, 0.3 s
   * - ``registers``
     - pass, 0.16 s
     - pass, 0.5 s
   * - ``vectors``
     - pass, 0.09 s
     - pass, 0.5 s

``reset_side`` fails at its first sensor check: a read of ``SENSOR_CODE``
during ``sns_rst_n`` completes with ERROR, where the specification has it
read with ``valid`` 0. Run on past that error (``+keep_going``), the rest of
the run finds no other fault. The figures were ``short_key_cycles_per_cmd`` 2.000,
``long_key_bytes_per_cycle`` 16.000, ``hit_latency_cycles`` 8 and
``hop_latency_cycles`` 2, all within their goals. The Verilator build of the
testbench with the RTL takes about 40 s.

The mutant check of the sign-off command, run on the eleven passing runs,
passed with 3 survivors among 30 mutants drawn over all modules and 6 among
20 in control logic.
