Ports and registers of hie
==========================

``hie`` maps a key of 4 to 128 bytes to a 39-bit flash record pointer. Commands
enter on the west edge, probes to flash and record returns from flash use the
east edge, and firmware controls the engine over AHB-Lite on the north edge.
This document gives everything that can be seen at the ports and registers. It
is written so that a testbench can be built from it alone.

Conventions
-----------

Every stream uses valid and ready. A beat is transferred on a rising edge of
``clk`` at which both are high. Once valid is high, the source holds the beat
until it is taken. Every output of ``hie`` comes straight from a flop. Every
ready output is a flop.

Bit 0 is the least significant bit. Key bytes are numbered from 0. Byte ``i``
of a key travels in beat ``i / 16``, at bits ``8 * (i % 16) + 7`` down to
``8 * (i % 16)`` of the data bus. Bytes of the last beat beyond the key's
length are ignored by the engine.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, faster than ``hclk`` (below), up to 1,066.7 MHz
       (0.9375 ns) from release 1.3 and 1.0 GHz before
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to every clock
   * - ``hclk``
     - in
     - AHB clock, 250 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - AHB reset, active low, asynchronous to every clock
   * - ``sns_clk``
     - in
     - sensor clock, 50 MHz, asynchronous to the other two
   * - ``sns_rst_n``
     - in
     - sensor reset, active low, asynchronous to every clock

Each reset is sampled by a two-flop synchronizer in its own domain, for
assertion as well as release. A reset pulse must therefore last at least three
periods of its own clock, with that clock running. The domain enters reset two
to three edges after the pin falls and leaves it two to three edges after the
pin rises. The AHB port alone takes transfers from the first edge after the
rise (AHB-Lite).

The ``clk`` period must be shorter than the ``hclk`` period by more than a
flop's clock-to-output and setup time, so that no access completes with the
data of one that ``hresetn`` dropped. The core acknowledges a dropped access,
if at all, less than two ``clk`` periods after the AHB side of the bridge
lowers its request. The AHB side raises the next request four ``hclk``
periods after that at the earliest (a transfer started at the first edge
after ``hresetn`` rises), and only if its synchronizer showed the acknowledge
low two ``hclk`` periods after the request fell. With the faster ``clk`` the
acknowledge comes before that sample, so the next request either waits for
it to fall or is raised after it has fallen.

Commands
--------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``cmd_valid``
     - 1
     - in
     - beat valid
   * - ``cmd_ready``
     - 1
     - out
     - beat taken when high with ``cmd_valid``
   * - ``cmd_first``
     - 1
     - in
     - first beat of a command
   * - ``cmd_last``
     - 1
     - in
     - last beat of a command
   * - ``cmd_hdr``
     - 48
     - in
     - header, read on the first beat only
   * - ``cmd_data``
     - 128
     - in
     - key bytes, or the expected address of a relocate

Header layout:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 47:46
     - opcode
     - 0 get, 1 put, 2 delete, 3 relocate
   * - 45:40
     - tag
     - returned in the response, not interpreted or checked
   * - 39:33
     - length
     - key length in bytes minus one (3 to 127 are legal)
   * - 32:30
     - size class
     - record size class, stored with the pointer
   * - 29:0
     - address
     - record address in flash (put and relocate)

A command of a key with ``n`` bytes has ``ceil(n / 16)`` key beats. A relocate
has one more beat after its key, whose bits 29:0 hold the expected old record
address. ``cmd_first`` is high on the first beat and ``cmd_last`` on the last.
A one-beat command has both high on the same beat.

Command outcomes:

.. list-table::
   :header-rows: 1

   * - opcode
     - key found
     - key not found
   * - get
     - ``hit`` with the stored pointer
     - ``miss``
   * - put
     - pointer replaced, ``updated`` with the old pointer
     - ``inserted`` with the new pointer, or ``full`` when no slot and no pool
       bucket is left
   * - delete
     - slot freed, ``deleted`` with the old pointer
     - ``miss``
   * - relocate
     - pointer replaced by the header's address and size class, ``relocated``
       with the old pointer, if the stored address equals the expected old
       address; else nothing changes and the answer is ``stale`` with the
       stored pointer
     - ``miss``

A command is answered ``spilled``, without a lookup, when its bank and bucket
lie in the spilled range (see Spill and fill). A command is answered
``bad length``, without a lookup, when its length field is below 3, or when the
number of beats up to ``cmd_last`` differs from the number above. A beat with
``cmd_first`` high that arrives while a command is open ends the open command,
which is answered ``bad length``, and starts a new command. A relocate is
looked up from its last key beat, so one whose beats turn out wrong only
after that beat may already have sent probes. It is still answered ``bad
length`` and changes nothing, and a relocate is never answered before the
beat that closes it. Beats with ``cmd_first`` low while no command is open are dropped, which
is how the tail of a command cut by ``rst_n`` is discarded.

A command is answered ``chain error`` when the walk along its chain has made
255 hops from one pool bucket to the next and would make another. A chain
that holds the whole pool needs 254 such hops, so only a chain whose links
form a loop gets there, as a corrupted link in a bucket macro can make it. The
command changes nothing, and ``IRQ_STATUS.CHAIN_ERROR`` is set. A probe is
issued for each signature match that the walk meets, as in any walk, so a
slot on the loop is probed again on every lap. Later commands of the bank
bucket are served as usual, and each whose walk has to pass the loop is
answered ``chain error`` as well. A spill of the range removes the loop (see
Spill and fill).

The engine takes a tracker entry on the first beat of each command and frees
it when the command's response is loaded into the response port. The tracker
has 32 entries (``TRACKER_DEPTH``). While no entry is free, the first beat
waits and ``cmd_ready`` falls. With ``rsp_ready`` held low the engine takes
the first beats of up to ``TRACKER_DEPTH`` + 4 commands (36), one for each
entry, two whose responses wait in the response port and two in the input
registers.
``cmd_ready`` is low while ``rst_n`` holds the core in reset, during the bucket
clear that follows, and while ``CTRL.ENABLE`` is 0.

Responses
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``rsp_valid``
     - 1
     - out
     - response valid
   * - ``rsp_ready``
     - 1
     - in
     - response taken when high with ``rsp_valid``
   * - ``rsp_data``
     - 64
     - out
     - response

Response layout:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 63:58
     - tag
     - the command's tag
   * - 57:54
     - status
     - see below
   * - 53:52
     - opcode
     - the command's opcode
   * - 51:39
     - reserved
     - 0
   * - 38:0
     - pointer
     - pointer slot found or replaced (layout below), 0 where none

.. list-table::
   :header-rows: 1

   * - status
     - name
     - pointer field
   * - 0
     - hit
     - stored pointer
   * - 1
     - miss
     - 0
   * - 2
     - inserted
     - new pointer
   * - 3
     - updated
     - old pointer
   * - 4
     - deleted
     - old pointer
   * - 5
     - relocated
     - old pointer
   * - 6
     - full
     - 0
   * - 7
     - spilled
     - 0
   * - 8
     - bad length
     - 0
   * - 9
     - stale
     - stored pointer
   * - 10
     - chain error
     - 0

Pointer slot layout, as stored and as reported:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 38
     - valid (1 in every stored slot)
   * - 37:35
     - record size class
   * - 34:30
     - key length in 4-byte words minus one (``length / 4``)
   * - 29:0
     - record address

Every command gets exactly one response. Responses of commands whose keys
lie in different bank buckets can leave in any order. Commands whose keys lie
in the same bank bucket (same bank and bucket fields) complete in the order
of their first beats, so their responses leave in that order. A ``bad length``
command has no bank bucket and is not ordered against any other command. The
response port holds two responses, and a command frees its tracker entry when
its response is loaded into the port, not when it is taken.

Hash and bucket selection
-------------------------

The hash is a CRC-64 with the ECMA-182 polynomial ``0x42F0E1EBA9EA3693``, not
reflected, with no final inversion. Its initial value is
``HASH_SEED ^ (length << 56)``, where ``length`` is the header's 7-bit field.
It runs over every key beat in order, 16 bytes a beat, byte 0 of a beat first
and bit 7 of each byte first. Bytes of the last beat beyond the key's length
count as 0.

Three fields are taken from the 64-bit hash ``h`` at the offsets in
``HASH_FIELDS``, each counting from bit ``offset`` upwards and wrapping from
bit 63 to bit 0:

.. list-table::
   :header-rows: 1

   * - field
     - width
     - use
   * - bank
     - 3
     - one of eight banks
   * - bucket
     - 8
     - bucket row within the bank
   * - signature
     - 14
     - stored in the slot, compared before any probe

The index is organized as eight banks of 256 buckets of eight slots, and an
overflow pool of 255 buckets of eight slots. A bucket that is full links to a
pool bucket, which can link to another. The index holds at most one slot for
each key. A put of a new key takes the first free slot along the chain of its
bank bucket, in chain order and lowest slot first; when the chain has none,
a pool bucket is appended to the chain's end. A delete that empties a pool
bucket unlinks it and returns it to the pool.

Probe requests
--------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``prb_valid``
     - 1
     - out
     - probe valid
   * - ``prb_ready``
     - 1
     - in
     - probe taken when high with ``prb_valid``
   * - ``prb_data``
     - 64
     - out
     - probe request

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:44
     - reserved, 0
   * - 43:38
     - probe id
   * - 37:30
     - length class (pointer slot bits 37:30)
   * - 29:0
     - record address

A probe asks flash for the key stored with a record, so that the engine can
compare it with the command's key. A probe is issued for each stored slot
whose signature and key word count equal the command's. The probe id
identifies the command inside the engine. Two probes in flight at once never
carry the same id.

Record returns
--------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``rec_valid``
     - 1
     - in
     - beat valid
   * - ``rec_ready``
     - 1
     - out
     - beat taken when high with ``rec_valid``
   * - ``rec_data``
     - 128
     - in
     - key bytes of the stored record, in the key's beat layout
   * - ``rec_id``
     - 6
     - in
     - probe id, echoed
   * - ``rec_addr``
     - 30
     - in
     - record address, echoed
   * - ``rec_len``
     - 7
     - in
     - stored key length in bytes minus one
   * - ``rec_last``
     - 1
     - in
     - last beat of the return

A return has ``ceil((rec_len + 1) / 16)`` beats, and ``rec_id``, ``rec_addr``
and ``rec_len`` are held on all of them. Returns can come in any order, and
beats of different returns never interleave. A probe waits for its record
from the cycle after flash takes it until its return is taken. A return is
taken only when its id and address equal those of a waiting probe. Any other
return, such as one for a probe issued before a core reset, is drained beat
by beat, counted in ``ERRORS.STALE`` and flagged in ``IRQ_STATUS.STALE``.
A return whose beat count disagrees with its ``rec_len`` is handled as the
length says: the return ends at ``rec_last`` and the comparison fails.

A probe id and record address can both repeat across a core reset, when a
command after the reset probes the same record under the same id as one
before it. Whichever of the two returns arrives first while the new probe
waits is then taken, which is harmless because both carry the same record,
and the other is drained.
``ERRORS.STALE`` therefore counts the returns lost to the reset, not
necessarily the older ones.

The stored key equals the command's key when both lengths are equal and every
byte within the length is equal. When they differ, the signature match was
false and the lookup continues with the next match of the chain. ``rec_ready``
can fall for up to two cycles at a time when the key buffer is busy with a
command's key.

Spill and fill
--------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``spl_valid``
     - 1
     - out
     - beat valid
   * - ``spl_ready``
     - 1
     - in
     - beat taken when high with ``spl_valid``
   * - ``spl_first``
     - 1
     - out
     - first beat of a bucket image
   * - ``spl_last``
     - 1
     - out
     - last beat of a bucket image
   * - ``spl_data``
     - 128
     - out
     - image beat
   * - ``fil_valid``
     - 1
     - in
     - beat valid
   * - ``fil_ready``
     - 1
     - out
     - beat taken when high with ``fil_valid``
   * - ``fil_first``
     - 1
     - in
     - first beat of a whole fill
   * - ``fil_last``
     - 1
     - in
     - last beat of a bucket image
   * - ``fil_data``
     - 128
     - in
     - image beat

A range is a mask and a value over the 11-bit number ``{bank, bucket}``. A
bank bucket lies in the range when its number ANDed with the mask equals the
value ANDed with the mask. Because the range names whole bank buckets, every
chain lies wholly inside or outside it.

Firmware starts a spill by writing the range to ``SPILL_RANGE`` and writing
``SPILL_CMD.SPILL``. The spill command latches ``SPILL_RANGE``, and a later
write of it changes neither the spilled range nor its fill. The engine marks
the range spilled at once. Commands whose range check comes later are answered
``spilled``. The engine then waits until no command of the range is in flight,
and then walks every bank bucket of the range in ascending order of
``{bank, bucket}``, sending one image for each. Here a command is in flight
from its range check until its response is loaded into the response port, so
an image can leave before the responses of commands whose changes it shows.
When the walk ends it writes ``SPILL_RESULT`` and sets
``IRQ_STATUS.SPILL_DONE``. The range stays spilled.

Each bucket is emptied, and a pool bucket returned to the pool, as soon as it
has been read and before its beats are sent, so ``OCCUPANCY`` can fall before
the image has left. A chain whose links form a loop therefore ends at the
first bucket that the walk meets a second time, which is sent empty
(occupancy 0) and counted in ``SPILL_RESULT`` as a pool bucket of the image.
The fill of that image rebuilds the chain without the loop and with an empty
pool bucket at its end.

An image is one bank bucket and its chain, four beats for each bucket, the
bank bucket first:

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - contents
   * - 0
     - 127:120
     - 1 when another bucket of the chain follows in this image, else 0
   * - 0
     - 119:112
     - occupancy, bit ``s`` for slot ``s``
   * - 0
     - 111:0
     - signature of slot ``s`` at bits ``14 * s + 13`` to ``14 * s``
   * - 1
     - 127:117
     - ``{bank, bucket}`` of the image's bank bucket
   * - 1
     - 116:0
     - pointer slots 2, 1, 0, each 39 bits, slot 0 lowest
   * - 2
     - 127:117
     - 0
   * - 2
     - 116:0
     - pointer slots 5, 4, 3
   * - 3
     - 127:78
     - 0
   * - 3
     - 77:0
     - pointer slots 7, 6

Signatures and pointers of empty slots are sent as 0. ``spl_first`` is high on
the first beat of each image and ``spl_last`` on its last beat.

A fill brings a spilled range back. Firmware writes ``SPILL_CMD.FILL`` with
the pool bucket count that the spill reported. The engine reserves that many
pool buckets, which puts can then not take, and only then raises
``fil_ready``. If too few pool buckets are free, the fill is refused:
``IRQ_STATUS.FILL_REFUSED`` is set, no beat is taken and the range stays
spilled. The engine decides after the write has taken effect, and the write's
response does not show the outcome. Firmware therefore waits for ``STATUS``
bit 3, which is set once the buckets are reserved, or for ``FILL_REFUSED``.
The DMA sends the images in the spill's format and order.
``fil_first`` is high on the first beat of the whole fill only, and
``fil_last`` on the last beat of each image. After a fill starts, beats are
dropped until one with ``fil_first``, so that the tail of an earlier fill
cut by a reset is never taken. A fill ends after the number of images that
the range holds; the engine then releases unused reservations, clears the
spilled mark and sets ``IRQ_STATUS.FILL_DONE``. An image whose
``{bank, bucket}`` lies outside the range, or that is not the next one in
ascending order, or whose chain needs more pool buckets than are reserved, is
a fill error, and so is ``fil_last`` on a beat that does not end an image or
missing on one that does. An image ends with the fourth beat of a bucket
whose next-bucket byte is 0. A chain that needs more pool buckets than are
reserved is found on the fourth beat of its first pool bucket beyond the
reservation.

Each fill beat is checked as it leaves a two-beat input buffer. On a fill
error up to two beats that follow the failing one are taken and dropped, and
``fil_ready`` can rise again, for up to two cycles, to take them. After that the rest
of the fill is not taken. The engine then walks the range as a spill does,
without sending images: it empties every bank bucket of the range and returns
every pool bucket that the fill had linked. It then releases the reservation
and sets ``IRQ_STATUS.FILL_ERROR``, and ``STATUS`` bit 3 stays set until then.
The range stays spilled, exactly as the spill left it, so that a new fill of
the same images starts from the same pool. The walk visits every bank bucket of
the range, so its length grows with the range.

A fill that firmware started but whose first beat was not yet taken when
``rst_n`` came is forgotten by the engine, while the DMA may still hold its
first beat at the port. Firmware must cancel the DMA's fill transfer after a
core reset before it starts another fill, or the old transfer is taken as
the new one.

Only one range can be spilled at a time. A spill command while a range is
spilled, a fill command while none is, a spill or fill command before the
previous one has ended (with ``SPILL_DONE``, ``FILL_DONE``, ``FILL_REFUSED``
or ``FILL_ERROR``), and a write of ``SPILL_CMD`` with both SPILL and FILL set
are refused with ``IRQ_STATUS.CMD_ERROR`` and start nothing. A write with
neither bit set does nothing.

AHB-Lite
--------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``ahb_sel``
     - 1
     - in
     - slave select
   * - ``ahb_addr``
     - 12
     - in
     - byte address
   * - ``ahb_trans``
     - 2
     - in
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_write``
     - 1
     - in
     - write
   * - ``ahb_size``
     - 3
     - in
     - only 2 (32 bits) is accepted
   * - ``ahb_burst``
     - 3
     - in
     - ignored
   * - ``ahb_prot``
     - 4
     - in
     - ignored
   * - ``ahb_wdata``
     - 32
     - in
     - write data, in the data phase
   * - ``ahb_ready``
     - 1
     - in
     - previous transfer complete
   * - ``ahb_rdata``
     - 32
     - out
     - read data
   * - ``ahb_readyout``
     - 1
     - out
     - transfer complete
   * - ``ahb_resp``
     - 1
     - out
     - 0 OKAY, 1 ERROR (two-cycle response)
   * - ``ahb_irq``
     - 1
     - out
     - ``IRQ_STATUS & IRQ_ENABLE`` is not zero, level

A transfer is started when ``ahb_sel``, ``ahb_ready`` and ``ahb_trans[1]`` are
high. Only word accesses to word-aligned addresses of the map below are
accepted; any other access completes with ERROR and has no effect. Accesses to
core registers cross into the ``clk`` domain and take about ten ``hclk``
cycles. They complete with ERROR while ``rst_n`` holds the core in reset
(Requests that meet). Sensor registers are answered in the ``hclk`` domain
with no wait state, and with ERROR while ``sns_rst_n`` holds the sensor
domain in reset. ``SENSOR_CODE`` is renewed with a code taken at most eight
``sns_clk`` periods earlier. A write of ``SENSOR_TRIM`` reaches the sensor's
trim pins within four ``sns_clk`` periods, or within ten when it follows
another trim write by less than 100 ns.

A master may start at the first ``hclk`` edge after ``hresetn`` rises,
while the slave is still in reset. An address phase taken in the last three
edges before the slave leaves reset is held, with ``ahb_readyout`` low in its
data phase, and is served on the first edge out of reset. The master must
keep the bus idle while ``hresetn`` is low. A transfer started before those
last three edges completes with OKAY and no effect after three wait states,
and ``ahb_readyout`` is otherwise high while the slave is in reset.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - core
     - RO
     - 0x4B48_4945
     - block identifier
   * - 0x004
     - ``CTRL``
     - core
     - RW
     - 0
     - bit 0 ENABLE: commands and fills are taken only while it is 1, and a
       spill walk runs to its end whatever its value
   * - 0x008
     - ``STATUS``
     - core
     - RO
     - 0
     - bit 0 clear done, bit 1 range spilled, bit 2 spill running,
       bit 3 fill running
   * - 0x00C
     - ``IRQ_STATUS``
     - core
     - W1C
     - 0
     - bit 0 SPILL_DONE, bit 1 FILL_DONE, bit 2 FILL_REFUSED,
       bit 3 FILL_ERROR, bit 4 CMD_ERROR, bit 5 STALE, bit 6 THRESHOLD,
       bit 7 CHAIN_ERROR
   * - 0x010
     - ``IRQ_ENABLE``
     - core
     - RW
     - 0
     - one bit for each bit of ``IRQ_STATUS``
   * - 0x014
     - ``HASH_SEED_LO``
     - core
     - RW
     - 0
     - seed bits 31:0
   * - 0x018
     - ``HASH_SEED_HI``
     - core
     - RW
     - 0
     - seed bits 63:32
   * - 0x01C
     - ``HASH_FIELDS``
     - core
     - RW
     - 0x0020_0B00
     - bits 5:0 bank offset, 13:8 bucket offset, 21:16 signature offset
   * - 0x020
     - ``SPILL_RANGE``
     - core
     - RW
     - 0
     - bits 10:0 mask, bits 26:16 value
   * - 0x024
     - ``SPILL_CMD``
     - core
     - WO
     - 
     - bit 0 SPILL, bit 1 FILL, bits 15:8 fill pool bucket count
   * - 0x028
     - ``SPILL_RESULT``
     - core
     - RO
     - 0
     - bits 7:0 pool buckets of the last spill, bits 27:16 images sent
   * - 0x02C
     - ``OCCUPANCY``
     - core
     - RO
     - 0
     - bits 14:0 slots in use, bits 23:16 pool buckets in use (a pool bucket
       reserved by a fill counts once the fill places a bucket of an image
       in it)
   * - 0x030
     - ``THRESHOLD``
     - core
     - RW
     - 0x7FFF
     - bits 14:0; THRESHOLD is set while slots in use reach this value
   * - 0x034
     - ``ERRORS``
     - core
     - cleared by any write
     - 0
     - bits 15:0 STALE returns drained, bits 31:16 bad length commands
       (each count saturates). A bad length command is counted when the
       engine ends it, before its response leaves, so a clear can fall
       between the two.
   * - 0x040
     - ``SENSOR_CODE``
     - sensor
     - RO
     - 0
     - bits 11:0 last code, bit 31 valid
   * - 0x044
     - ``SENSOR_TRIM``
     - sensor
     - RW
     - 0x20
     - bits 5:0 trim written to the sensor

``HASH_SEED_LO``, ``HASH_SEED_HI`` and ``HASH_FIELDS`` can be written only
while ``CTRL.ENABLE`` is 0, so that the hash cannot change under stored keys.
A write to one of them while ``CTRL.ENABLE`` is 1 has no effect, and its
response depends on the release:

.. list-table::
   :header-rows: 1

   * - release
     - response to a hash register write while ``CTRL.ENABLE`` is 1
   * - 1.1
     - OKAY
   * - 1.2
     - ERROR, with the two-cycle error response

Reads of these registers, and writes while ``CTRL.ENABLE`` is 0, complete
with OKAY in both releases. Each write is judged against ``CTRL.ENABLE`` as
the previous access left it: a hash register write right after the write
that sets ``CTRL.ENABLE`` is refused, and one right after the write that
clears it takes effect. A reserved bit reads 0. A write to a read-only
register completes with OKAY and has no effect, and ``SPILL_CMD`` reads 0.

Resets of one domain alone
--------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - Every core register returns to its reset value, ``CTRL.ENABLE`` too.
       Every command in flight is dropped without a response, and probes in
       flight are forgotten. A response or probe held in an output register
       is withdrawn: ``rsp_valid``, ``prb_valid`` and ``spl_valid`` fall with
       the domain's reset. After release the engine clears the 256 rows of
       all nine bucket macros (256 cycles), sets ``STATUS`` bit 0, and raises
       ``rec_ready``. ``cmd_ready`` and ``fil_ready`` rise only once
       firmware has set ``CTRL.ENABLE`` (and, for ``fil_ready``, started a
       fill). The index is empty after the clear, and the pool is free.
       AHB accesses to core registers complete with ERROR while the core is
       in reset.
   * - ``hresetn``
     - The AHB slave and its side of the bridge return to idle. A core
       register access in flight may complete in the core or not, but no
       later access completes with its data. Core registers and sensor
       registers keep their values. ``ahb_irq`` follows ``IRQ_STATUS``
       again within a few cycles.
   * - ``sns_rst_n``
     - The sensor trim returns to 0x20, and ``SENSOR_CODE.valid`` reads 0
       until a code taken after the reset has crossed to ``hclk``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - same key, several commands in flight
     - served in the order of their first beats
   * - different keys, same bank bucket
     - served in the order of their first beats, one after the other; a
       later command starts its lookup only after the earlier one's response
       has been handed to the response register
   * - command to the spilled range behind an older command of its bank
       bucket
     - answered ``spilled`` only after the older command has finished, so
       responses of one bank bucket stay in order
   * - different keys, same pool bucket
     - a pool bucket belongs to exactly one chain, so this is the case above
   * - chain tail append
     - done for one command at a time, as above; the appended bucket is
       written before the link to it
   * - key buffer port
     - a write from the command side wins; the record side waits a cycle
       (``rec_ready`` low)
   * - spill against commands
     - a command whose range check came before the spilled mark completes
       normally and is imaged afterwards; one that came after is answered
       ``spilled``
   * - fill against commands
     - commands of the range are answered ``spilled`` until the fill has
       ended
   * - fill against puts of other ranges
     - the fill's reserved pool buckets are never taken by puts
   * - probe ids
     - an id is reused only after its return was taken, or after a core reset
   * - command behind a walk round a looping chain
     - the walk ends at its hop limit with ``chain error``, and the next
       command of the bank bucket then starts as usual
   * - fill error against puts of other ranges
     - the pool buckets that the failed fill linked return to the pool during
       its walk of the range, and the reservation is released after it
   * - AHB against a core reset
     - the core side of the bridge decides. An access whose request finds
       the core in reset completes with ERROR and has no effect, and one
       that reaches the core after the reset is an ordinary access. An
       access that was in the core when the reset came completes with ERROR
       or with data. After a write that completes with ERROR every core
       register holds what the reset left.
   * - hash register write against a write of ``CTRL.ENABLE``
     - AHB accesses complete one at a time, so the hash register write sees
       ``CTRL.ENABLE`` as the earlier write left it (from release 1.2, a
       refused write answers ERROR)
   * - AHB against an AHB reset
     - the access is dropped; the next access waits until the core side of
       the bridge has finished the dropped one

Through-bus
-----------

``tbus_out`` equals ``tbus_in`` delayed by exactly two ``clk`` edges. The bus
has no enable and no reset, and its contents are undefined until two edges
after power-up.

Scan
----

``scan_en``, ``scan_in[39:0]`` and ``scan_out[39:0]`` shift at 100 MHz. In the
RTL the scan outputs are tied low. The chains are stitched in the layout, 38
on ``clk`` (bits 0 to 37), one on ``hclk`` (bit 38) and one on ``sns_clk``
(bit 39), at most 600 flops each.
Reset synchronizers are not scanned. ``scan_en`` is held low in functional
use.
