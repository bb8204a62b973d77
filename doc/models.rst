Protocol models of hie
======================

The ordering of commands, probes, record returns, spill and fill is checked
in two Murphi models before the tracker and bank RTL are written. The message
model (``model/messages.m``) exchanges whole messages between the host, the
engine, flash and the DMA, and treats any message that arrives in a state
that does not expect it as an error. The pipeline model (``model/pipeline.m``)
runs the tracker and the bank and pool read-modify-write pipeline cycle by
cycle, with the tables of the plan and only the stalls and bypasses that the
plan states. Both are explored exhaustively by Rumur at the smallest size at
which requests collide: two tracker entries and two keys that share one bank
bucket and its signature, so that each key is a false signature match of the
other. Finding ids such as R3 are those of the design review.

``make model`` generates each verifier with ``rumur``, compiles it with
``-O2 -mcx16`` and runs it on four threads, with its output in
``build/model/NAME.log``. The target fails when a verifier reports an error,
and the counterexample trace is then at the end of the log. It is not part of
CI.

Results
-------

Measured with Rumur v2025.02.02 on four threads, on the message model that
holds the probe port (R28), with a load average near 4, and on the pipeline
model that holds the relocate lookup (R31), with a load average between 5 and
17. ``make model`` took 3.6 minutes for the message model and 4 minutes for
the pipeline model, each with its generation and compilation.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - state size
     - run time
     - result
   * - messages
     - 9,198,436
     - 27,845,797
     - 149 bits
     - 210 s (32 s search, 178 s liveness)
     - no error
   * - pipeline
     - 751,384
     - 2,376,416
     - 480 bits
     - 215 s
     - no error

Message model
-------------

The host sends get, put, delete and relocate commands. A relocate carries its
expected old address. The engine takes a command into the lowest free entry
and checks its range against the spilled mark in the same step. The entry
then sits in the register between the range check and the tracker, links
behind the older valid entry of its bank bucket, and starts when that entry
retires. A walk issues one probe for each occupied slot in chain order. The
probe waits at the probe port until flash takes it, and only then does its
entry wait for the record. Flash holds the probes and returns them in any
order, each with the probe's id and record address. A return is taken only by
an entry that waits for a record with that id and address, and any other
return is drained. The entry then
compares the record's key, continues the walk after a false match, and
applies its change in one step. The answer is checked when the response
leaves.

Firmware spills the bucket by setting the mark. The engine waits until no
command checked before the mark is in flight, sends the image, empties the
bucket and reports the pool buckets of its chain. Firmware then starts a fill
with that count. The engine reserves the buckets and raises ``fil_ready``, or
refuses the fill and leaves the range spilled. The DMA sends the image as a
first beat with the bank bucket and, when the chain had a pool bucket, a
second beat with it. Once in each run the DMA can send a wrong beat instead,
an image out of order as the first beat or a chain beyond the reservation
as the second. The engine then ends the fill with an error, empties the
bucket, returns its pool bucket and drops the reservation, and firmware
starts the same fill again. Other ranges take and free pool buckets between
commands. A core reset drops every entry, empties the index and the pool,
clears the mark and the reservation, withdraws the probe at the port, and
leaves every probe in flash on its way back.

.. list-table::
   :header-rows: 1

   * - element
     - size in the model
   * - tracker entries
     - 2
   * - keys
     - 2, same bank bucket and signature
   * - record addresses
     - 4, address ``a`` holding key ``a mod 2``, so each key has two
   * - bank bucket
     - 1 slot, so that the second key needs a pool bucket
   * - chain
     - the bank bucket and at most one pool bucket of 1 slot
   * - pool
     - 2 buckets, shared with other ranges
   * - probes at the port
     - 1
   * - probes in flash
     - 2
   * - core resets
     - 1 in each run

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - one response per command
     - a response must belong to the oldest open command, which it closes
   * - answers equal a sequential index
     - a reference index applies each command in arrival order and gives its
       status and pointer, with ``spilled`` for a command checked after the
       mark, and ``full`` allowed for a new key while the other key is stored
   * - late relocate
     - a relocate whose expected address differs from the stored pointer
       answers ``stale`` with it, and the index keeps equal to the reference
   * - no stale record compared (R3)
     - a return compared with a key must carry the address that the entry
       probed, no more returns are drained than probes were lost to the
       reset, and all of those are drained once flash is empty
   * - probe ids (R28)
     - two probes at the port or in flash never share an id, apart from
       probes lost to the reset. A return from before the reset is taken
       only for a probe that flash holds, whose own return is then the one
       drained.
   * - spill drains before imaging (R5)
     - no command checked before the mark is open when the image is taken,
       and the image equals the reference
   * - refused fill (R6)
     - the range stays spilled with nothing reserved, and a later fill
       restores the reference
   * - fill error (R17)
     - the range stays spilled, the fill that follows starts from an empty
       bucket, and it restores the reference
   * - fill
     - every taken beat comes from the current fill, and the index equals
       the reference when the fill ends
   * - index
     - each key at most once, pool buckets within the pool, and the index
       equal to the reference whenever no answer is pending
   * - no deadlock
     - every command is answered and the range is filled again, reachable
       from every state (Rumur liveness)

The liveness property is proved only in states after the reset, because a
state before it reaches the property through the reset. The reset can come
first, so those states include every state that is reachable without one.

Left out of the message model:

- Key beats, the first-beat flag of commands, ``bad length`` and the key
  buffer. A command is one message.
- Backpressure on responses. Responses are taken when they are sent, so a
  response withdrawn by the reset is not covered.
- More than one probe waiting for flash. The port holds one probe, where the
  RTL's output register, skid register and bank candidates hold several.
- Spill images cut by the reset. An image is one message.
- More than one bank bucket in a range, and more than one fill error in a
  run.
- A second reset, and so returns from two generations of probes.
- Pool changes by other ranges while a command of this bucket is open. A
  command sees the pool only in its change, so no outcome is lost.
- ``CTRL.ENABLE``, which is folded into the end of the bucket clear.

Pipeline model
--------------

One rule is one clock cycle of the tracker, the bank unit and the pool unit.
Its parameters are the inputs of that cycle: the first beat of a new command,
the end of its hashing, the address beat of a relocate, a key compare result,
``rsp_ready``, and a pool event of another chain (take, free, reserve or
release) or a flipped link. The
flipped link comes at most once, while the tracker is empty and the chain
holds both pool buckets, and makes the tail link back to the first pool
bucket. After it only gets are sent, and deletes of the key in the bucket
that closes the loop. The unlink of that bucket leaves the first pool bucket
linked to itself, while other unlinks in a looping chain can free a bucket
that the loop still reaches. Every register reads its
inputs from the state before the cycle.

A relocate, of key 0 from its first record to its second, is looked up from
the end of its hashing. Its address beat comes in any later cycle, with the
expected old record or as a bad close, and the next command's first beat
comes only after it. Since a put can store either record of key 0, this one
relocate reaches every outcome. The answer is checked when it enters the
response register, with a bad close answered ``bad length``.

.. list-table::
   :header-rows: 1

   * - table
     - contents in the model
   * - tracker entries
     - 2, each with phase, opcode, key, new pointer, the expected old
       pointer of a relocate with its address and bad close flags, the entry
       it waits behind, step, chain position and predecessor, tried-slot
       mask, slot and pointer found, tail and link of an append or unlink,
       the hop count of a walk resumed in the pool, and the answer
   * - bank bucket
     - 8 slots with occupancy, pointers and link, all held by keys that never
       change (slot 0 with the same signature and another word count, slots
       1 to 7 with another signature)
   * - pool buckets
     - 2 with occupancy, pointers and link, of 1 slot each, so that the two
       keys make a chain of two pool buckets
   * - free map
     - one bit for each pool bucket, and a reservation of at most one bucket
   * - bank and pool units
     - one request at a time through read, row and pointer stages, one result
       register each, and the hop register from bank to pool
   * - response register
     - valid only

The bank bucket keeps its eight slots, which cost no states because they
never change. The pool buckets are cut to one slot, which is what lets two
keys build a chain of two pool buckets, unlink a bucket in the middle of the
chain and reuse a freed one.

A lookup reads the row, takes the lowest occupied slot whose signature
matches and that is not in the mask, and reads its pointer in the next
cycle. A slot of another word count joins the mask and the search goes on in
the same row. With no slot left the bank hands the walk to the pool through
the hop register, and the pool follows its own links. The pool counts the
walk's hops from pool bucket to pool bucket, returns the count with a
candidate and takes it back when the lookup resumes, and ends a walk that
would make more hops than the pool has buckets with a chain error. An insert writes the
row and the pointer in one step or reports the tail as full. The tracker
then allocates a pool bucket, which the pool writes whole, and writes the
tail's link. A delete that empties a pool bucket writes the bucket's link
into its predecessor and then frees it. A new command compares its bucket
with every valid entry that has been compared and is not retiring in that
cycle, and a waiter starts when the valid of the entry it waits behind is
low.

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - ownership
     - At most one entry walks, changes or responds for the chain. Each pool
       bucket is in one of these states only: free, held by another chain,
       in the chain, or held by an entry between its allocation and append or
       between its unlink and free. The chain ends unless a link flipped, and
       the reservation fits in the free buckets.
   * - data
     - Each key is at most once in the chain. Each answer equals that of a
       reference index in arrival order, so a get returns the pointer of the
       latest completed put, a relocate is ``relocated`` or ``stale`` by the
       stored pointer, and a get of an absent key in a looping chain
       answers ``chain error``. No relocate is answered before its address
       beat, and one with a bad close answers ``bad length``. A put answers ``full`` only when no unreserved
       pool bucket is free. A free slot or pool bucket is never read, since
       its contents are undefined.
   * - order
     - commands complete in arrival order
   * - deadlock
     - from every state, with each input given as soon as it can act and no
       new command, the tracker is empty within 96 cycles; the longest such
       drain is 64 cycles

Rumur's liveness proof was tried on this model and, after the search, proved
fewer than a hundred states a second. The drain check is therefore an
invariant that runs the model forward from each state and puts the state
back.

Left out of the pipeline model:

- Spill, fill and the core reset, which the message model covers, and
  relocates of key 1 and to key 0's first record.
- Inserts into the bank bucket, which is full, and pool buckets of more than
  one slot, so a delete that leaves a pool bucket occupied.
- Other bank buckets and the eight banks. The bank and pool units take one
  request at a time, so the stall of a read behind a write to the same
  bucket is never needed in the model.
- The ingest and hash pipeline, which is one phase of any length, and the
  probe port, flash and key compare, which are one delay of any length.
- Pool events of other chains while the tracker holds a command. A command
  sees the free map only in its allocation, so no outcome is lost.
- Puts after a flipped link, and deletes other than that of the key in the
  bucket that closes the loop.

Reachability
------------

A check that no state reaches proves nothing, so each case below was shown to
be reachable in the final models, each by a temporary invariant that Rumur
reported as failed.

.. list-table::
   :header-rows: 1

   * - model
     - cases reached
   * - messages
     - a fill refused for want of pool buckets, a spill whose chain had a
       pool bucket, a return from before the reset at the id of a waiting
       probe (with the same and with another address), a return from before
       the reset at the id and address of a probe still at the port, and one
       beside the live probe that it stands in for, a tail beat left by
       the reset and dropped by the next fill, ``full``, ``stale`` from a
       relocate, ``spilled``, a false match followed into the pool slot, and
       the drain waiting on a command in the register after the range check
   * - pipeline
     - a waiter, a retire in the cycle of a compare, a false match across
       pool buckets, a walk from pool bucket to pool bucket, the word-count
       loop in the bank row, an insert handed from bank to pool, an update in
       a pool bucket, an append at a pool tail, an allocation refused (also
       by the reservation alone), ``full``, an unlink into the bank bucket
       with a nonzero link, an unlink into a pool bucket, a free, a freed
       bucket reused by another chain and by the same chain, ``relocated``,
       ``stale``, a matched relocate waiting for its address beat, a bad
       close of a matched relocate, and a relocate's miss waiting for its
       address beat

The cases of R17 and R18 were shown in the same way on the models that hold
them: in the message model a fill error after the bank bucket was written,
and in the pipeline model a ``chain error`` answered after false matches on
each lap of a loop. Two variants showed that the checks see the weaknesses.
A message model whose fill error leaves the written bucket in place fails
with "fill into a bucket that is not empty" when firmware starts the fill
again, and a pipeline model without the hop limit fails "every command
completes" on a delete that walks the loop.

Decisions
---------

These were decided while the models were written and must hold in the RTL.

- A command answered ``spilled`` still waits behind the older commands of
  its bank bucket, so that responses of one bucket keep arrival order. A
  variant in which it skipped the wait sent responses out of order.
- Commands reach the same-bucket compare in arrival order. The register
  between the range check and the tracker holds one command, and the compare
  links only to entries that have been compared themselves. An entry that
  holds a first beat but has no hash yet is younger than the new command.
- A tracker entry is taken only when its registered valid is 0, so an entry
  that retires in a cycle cannot be taken in that cycle. With that bypass
  the waiter misses the low valid and waits behind the new command, which
  waits behind the waiter (found in a variant).
- Either measure of R9 alone passes in the model: ignoring entries that
  retire in the compare cycle, or testing the valid level. Without both the
  model deadlocks. Both are kept, and the level test relies on the decision
  above.

The pipeline model also takes three rules of the plan as written. The link
that an unlink writes is the one read by the slot clear that emptied the
bucket, and the free follows the unlink. The tracker answers only after the
result of its last write. A pool allocation writes the whole row, so a reused
bucket carries nothing of its earlier chain.

Counterexamples
---------------

Two counterexamples were found with the message model. The first came from
the first full run, whose check forbade draining the return of a live probe.
The second came from a variant in which the DMA holds its first beat across
the reset, as the stream rules require. Each changed a check or an assumption
of the model, and each asks for a sentence in the specification.

.. list-table::
   :header-rows: 1

   * - case
     - meaning for the specification
     - testbench test
   * - Entry 1 probes address 0, ``rst_n`` pulses, and after the clear
       entry 1 probes address 0 again. The return of the first probe has the
       id and address of the waiting probe and is taken. The return of the
       second probe then finds no waiting probe and is drained (reported as
       "record of a live probe drained").
     - Taking the older return is correct, since it reads the same record.
       Record returns should state that a return from before a core reset
       can be taken by a probe with the same id and address, and that
       ``ERRORS.STALE`` counts the returns that were lost to the reset,
       whichever of the two is drained.
     - Core reset with a probe outstanding, then the same get so that the
       same entry probes the same address, with the flash model sending the
       old return first. The get answers correctly and ``ERRORS.STALE`` is 1
       once both returns are in.
   * - A fill is started and the DMA presents its first beat. ``rst_n``
       pulses before the beat is taken. After a new spill and fill the
       engine takes the old fill's first beat as the start of the new fill
       (reported as "fill from before the reset taken").
     - The first-beat rule drops only the tail of a fill whose first beat
       was taken. Since a source holds a beat until it is taken, the
       specification must require firmware to cancel the DMA's fill
       transfer after a core reset, before it starts another fill. The model
       assumes this cancel.
     - Core reset in the cycle in which the first fill beat is presented,
       with the DMA model cancelling its transfer, then spill and fill
       again. Only the new images are written.

Three more came from the pipeline model when the relocate's lookup was moved
to the end of its hashing (R31), each from a variant without one of the
measures that the plan now states.

.. list-table::
   :header-rows: 1

   * - case
     - meaning for the specification
     - testbench test
   * - A relocate of a stored key is looked up, its record is compared and
       matches, and its address beat has not come. The variant that decides
       at the compare reads the expected address before it is written
       (reported as "read of undefined value in r.expected").
     - A matched relocate waits, as a level, until its close has come, and
       only then compares the stored pointer with the expected address.
     - Unit ``relocate``: address beat 20 cycles late with the record back
       in 2, once where the entry's previous expected address would answer
       ``stale``.
   * - A relocate of an absent key misses before its address beat. The
       variant that lets it retire answers ``miss`` while the command is
       still open ("relocate answered before its address beat").
     - No relocate is answered before its close, so its entry stays taken
       until the address beat.
     - Unit ``relocate``: a miss with the address beat 20 cycles late.
   * - A relocate is looked up and its close is bad. The variant without the
       override answers what the lookup found ("relocate with a bad close
       not answered bad length").
     - A bad close makes the answer ``bad length``, whatever the lookup
       found, and the pointer is never written.
     - Unit ``relocate``: an extra beat after the address beat, late and at
       once, and a cut by the next first beat.

Fault check
-----------

Each model was also run in scratch copies with a deliberate fault, to show
that the checks can fail. The copies are not kept. Runs with a fault stop at
the first error, after a number of states that varies with the thread
timing.

.. list-table::
   :header-rows: 1

   * - model
     - fault
     - reported by Rumur
   * - messages
     - a return is taken on its id alone (R3)
     - "record of another address compared" after 215,510 states. With that
       assertion removed, "get answer" (an absent key answered ``hit`` with
       the other key's pointer, after the stale return of the other key was
       compared).
   * - messages
     - an entry waits for its record from the bank's candidate on, before
       flash takes its probe (R28)
     - "record taken for a probe that flash does not hold" after 45,498
       states. With that assertion and the count of drained returns removed,
       "two probes in flight never share an id" (the entry answered from the
       old return probes again while its first probe still waits).
   * - messages
     - the drain ignores the register between range check and tracker (R5)
     - "bucket imaged while a command checked before the mark is in flight"
       after 71 states. With that assertion removed, "fill beat while a
       command of the range is in flight".
   * - pipeline
     - the waiter starts on the retire event, and the compare counts
       entries that retire in its cycle (R9)
     - "every command completes" failed after 676 states. The waiter links
       to an entry in its retire cycle and never starts.
   * - pipeline
     - the tracker holds commands of one key, not of one bank bucket, so
       another entry walks and changes the chain
     - "same-bucket command completes out of arrival order". With the order
       and walker checks removed, "a pool bucket is free or in one chain",
       because two puts append to the same tail and the first appended
       bucket is lost.
   * - pipeline
     - a delete frees the emptied pool bucket before it unlinks it
     - "a pool bucket is free or in one chain" (the bucket is free and still
       linked)

Each of these should also be a testbench test: the core-reset run with
returns whose ids are reused, the directed run with the spilled mark in the
cycle of a range check, the same-bucket run in which the older command
retires in the cycle of the newer command's compare, two puts of different
keys to one bank bucket whose chain is full, and a delete that empties the
tail pool bucket while another bank bucket takes pool buckets.
