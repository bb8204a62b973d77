Functional weaknesses of the frozen RTL
=======================================

Two weaknesses of the RTL frozen at commit 02e7b56 had no test: a fill
retried after a fill error leaks pool buckets, and a chain that loops keeps a
walk running. These are the first RTL changes after the freeze, and each was
first shown failing by a directed test on the frozen RTL
(``doc/design_review.rst``, R17 and R18).

Fill error
----------

A fill writes each bank bucket of the range with no link, then allocates and
links the pool buckets of its chain one by one. On a fill error the frozen
spill engine released the reservation and stopped, so the buckets written so
far stayed written. The retry writes every bank bucket again with no link,
and the pool buckets linked by the failed fill are left taken, with their
slots still counted, and in no chain. Only a core reset clears them.

A fill error now walks the range as a spill does, without sending images. It
empties every bank bucket of the range and frees every pool bucket on its
chains, and only then releases the reservation and sets
``IRQ_STATUS.FILL_ERROR``. The walk is the spill's own read, empty and
next-bucket sequence, entered through its drain state with the spill stream
held off, so no new state was needed.

Looping chain
-------------

A walk leaves the bank bucket through the hop register, and the pool unit
follows links from row to row until it finds a match, a free slot or a zero
link. A loop has no zero link, so the pool unit stayed in its row state for
ever. The tracker entry never answered, no other walk reached the pool, and
every later command of the bank bucket waited behind it. A fill cannot make
a loop, because it takes and links its pool buckets itself and reads only the
image's next-bucket byte, so the loop needs a corrupted link in the pool
macro. No port can make one, and the test therefore runs in a fault build,
``tb/chain_fault_tb.sv``, which writes the tail's link in the pool macro's
memory model when the run asks for it.

The pool unit now counts a walk's hops from pool bucket to pool bucket in the
request's link field. A candidate returns the count to its tracker entry,
which keeps it in the entry's spare ``aux`` field and sends it with the
resumed lookup, so false matches on the loop cannot restart the count. A
walk that has made 255 hops, which no chain of the 255-bucket pool needs,
answers ``BRS_LOOP``. The tracker answers the command ``chain error``
(status 10) and the CSR block sets ``IRQ_STATUS.CHAIN_ERROR`` (bit 7). The
spill walk needs no limit, because it empties each bucket as it reads it and
so ends at the first bucket that it meets again. This changes the register
map: bit 7 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is new, and so is response
status 10. No port changes.

Results
-------

The frozen RTL was taken from commit 02e7b56 into the build folder, and both
RTLs were simulated with the same testbench in Verilator.

.. list-table::
   :header-rows: 1

   * - test
     - frozen RTL (02e7b56)
     - fixed RTL
   * - ``errors``, ``fill_error_retry``
     - fail: OCCUPANCY reads 93 slots and 2 pool buckets after the first fill
       error, expected 66 and 0
     - pass, 7 us
   * - the same with ``+keep_going``
     - each of the six errors leaves 2 more pool buckets and 11 more slots
       taken; after the good fill 161 slots and 15 pool buckets, expected
       95 and 3
     - nothing left taken
   * - ``looping_chain``, fault build
     - fail: the put of a key that the loop does not hold has no response
       within 8000 cycles
     - pass, 7 us: puts answer ``chain error`` 267 and 427 cycles after
       their last beat, gets of a false match after 85 probes and about
       1,700 cycles
   * - ``looping_chain`` without the fault module
     - fail: no loop was made in the pool macro
     - fail, the same
   * - a chain of all 255 pool buckets, then a get and a put of keys it
       does not hold (scratch copy of the testbench, not kept, 3000 us
       watchdog)
     - (not run)
     - pass: ``miss`` and ``full`` after 254 hops, no ``chain error``
   * - the twelve sign-off runs
     - (not run with this testbench)
     - pass in Verilator and in four states

The longest chain and the 85 probes of the loop test pin the limit down
together: a limit of 254 hops would answer the longest chain with ``chain
error``, and one of 256 would probe the false match 86 times.

The failing lines on the frozen RTL were::

    [3859000] ERROR fill_error_retry round 0: after the fill error: OCCUPANCY reads 93 slots and 2 pool buckets, expected 66 and 0
    BENCH FAIL (1 errors, test errors)

    chain fault: pool bucket 3 of bank bucket 1968 links to pool bucket 1
    [9193000] ERROR looping_chain: walk round the loop: no response within 8000 cycles: tag 27 serial 27 op 1 length 24 bucket 1968 expects chain error ptr 0000000000, probes 0 of 0, sent 1
    BENCH FAIL (1 errors, test looping_chain)

and on the fixed RTL::

    looping_chain: put answered chain error 267 cycles after its last beat, 0 probes
    looping_chain: get answered chain error 1774 cycles after its last beat, 85 probes
    BENCH PASS

The sign-off command's function checks
(``signoff run signoff/hie.toml --only lock,design,bench,mutants,coverage``)
on the fixed RTL::

    PASS  bench        17 of 17 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  mutants      2 of 2 items passed, 676 s
    SIGNOFF PARTIAL hie (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - fixed RTL
   * - mutants, all
     - 30 of 30
     - 30 of 30
   * - mutants, control
     - 17 of 20
     - 17 of 20, the same survivors 98, 101 and 107
   * - lines covered
     - 99.1% (1864 of 1880)
     - 98.6% (1872 of 1899)
   * - branches covered
     - 99.0% (724 of 731)
     - 98.6% (727 of 737)
   * - synthesis, cells
     - 86,369
     - 87,643
   * - synthesis, registers
     - 21,264
     - 21,266
   * - synthesis, standard-cell area
     - 13,480.0 um2
     - 13,568.3 um2
   * - synthesis, slack by estimate
     - +7 ps
     - +9 ps
   * - workload figures
     - 2, 16, 8, 2
     - 2, 16, 8, 2

The frozen figures of mutants and coverage are those of the run of record
(``runs/signoff-first.rst``); the synthesis figures of both columns come
from this run. The coverage lost is the three points of the hop limit (the
two exits in the pool unit and the tracker's arm), which only the fault
build reaches. The draw of mutants took one new mutant in the tracker's chain error arm, which
``tracker`` catches. Both synthesis runs used ``tools/synth.mk`` with eight
threads, the frozen RTL from a tree in the build folder; that run gave the
record's 86,369 cells and 21,264 registers again. The two new registers are
bit 7 of ``IRQ_STATUS`` and ``IRQ_ENABLE``. The cell count rises by 1.5% and
the standard-cell area by 0.7%, so the starting utilization of the fixed
outline goes from 51.98% to 52.05% with the 46,268.1 um2 of macros and the
sensor. The latest path of the estimate moved to the key compare, at
+8.8 ps, and the pool's response to the tracker phase is +17.3 ps. The synthesized netlist is
equivalent to the fixed RTL, by the check of ``make equiv-synth`` run on this
netlist in the build folder (49 s).

The reference model's tests (``make reference-model``) pass, 15 tests,
three of them new; on the reference model of 02e7b56 the new fill test fails
with 2 pool buckets and 20 slots left after the error. ``make model`` found no
error in either Murphi model. The message model, with one wrong fill beat in
each run, explored 11,220,732 states in 325 s, and a copy whose fill error
keeps the written bucket fails with "fill into a bucket that is not empty".
The pipeline model, with one flipped link, explored 529,614 states in 94 s,
and a copy without the hop limit fails "every command completes".

Not checked
-----------

- The hop limit and its interrupt are not reached by the sign-off bench, so
  mutants and coverage do not see them; only the fault build and the models
  do.
- A delete or an append in a chain that loops. A delete that empties a pool
  bucket on the loop can free a bucket that the loop still reaches. The
  pipeline model sends only gets after the flip, and deletes of the key in
  the bucket that closes the loop, and the specification names the spill as
  the way to clear a loop.
- The error walk on a large range. The test range has two bank buckets, and
  the time of a walk over every bank bucket of a large range was not
  measured.
- Placement, routing and sign-off timing of the fixed RTL, which this run
  did not reach.
