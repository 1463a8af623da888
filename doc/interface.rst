Jamun-CRD interface
===================

Jamun-CRD reads one buffer from four hosts, adds the four copies in FP32 and writes the sum back to all four hosts. Software queues descriptors and programs address windows over a register ring. The engine issues 256 B reads on four read request ports, takes completions on four west ports and sends every 64 B of the result as a posted write on all four east ports at once.

Every port except the ring and the resets is synchronous to ``clk_core``. Every bus is a valid/ready handshake: a transfer happens in a cycle in which both are high, and a source keeps valid and its payload stable until the transfer.

Top ports
---------

Host ``h`` is 0 to 3. Widths are in bits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - 1.05 GHz core clock
   * - ``clk_ring``
     - in
     - 1
     - 250 MHz ring clock, asynchronous to ``clk_core``
   * - ``core_rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asynchronous, active low
   * - ``cpl{h}_valid``, ``cpl{h}_ready``
     - in, out
     - 1, 1
     - completion beat handshake from host ``h``
   * - ``cpl{h}_data``
     - in
     - 512
     - 64 B of completion data, byte 0 in bits 7:0
   * - ``cpl{h}_header``
     - in
     - 96
     - completion header, repeated on every beat of a completion
   * - ``rq{h}_valid``, ``rq{h}_ready``
     - out, in
     - 1, 1
     - read request handshake to host ``h``
   * - ``rq{h}_header``
     - out
     - 128
     - read request header
   * - ``wr{h}_valid``, ``wr{h}_ready``
     - out, in
     - 1, 1
     - posted write handshake to host ``h``
   * - ``wr{h}_data``
     - out
     - 512
     - 64 B of write data, byte 0 in bits 7:0
   * - ``wr{h}_header``
     - out
     - 128
     - write header
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - register ring input, on ``clk_ring``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - register ring output, on ``clk_ring``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - scan chains, 16 through the channels and 4 in the top

Data format
-----------

A buffer is an array of FP32 values in little-endian byte order. Value ``i`` of a beat is ``data[32*i+31:32*i]``. A chunk is 256 B of the buffer, sent as four beats. Beat ``b`` of chunk ``c`` covers buffer bytes ``256*c + 64*b`` to ``256*c + 64*b + 63``.

Each value of the result is the IEEE 754 binary32 sum of the four hosts' values, computed as three additions in sequence with round to nearest even. Subnormal inputs and results are kept. Any NaN result is written as the canonical quiet NaN ``0x7FC00000``. The order of the three additions is free, because completions arrive in any order. It is one order of the four hosts for all sixteen values of a beat. For example, with values ``a0`` to ``a3`` arriving in the order host 2, 0, 3, 1, every value of that beat is ``((a2 + a0) + a3) + a1``. Four copies of ``-0.0`` give ``-0.0``.

Descriptors and windows
-----------------------

A descriptor asks for the sum of ``count`` chunks. All four hosts use the same virtual source and destination addresses, and each host translates them through its own window table.

.. list-table:: Descriptor (128 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Rule
   * - 47:0
     - source virtual address
     - 256 B aligned
   * - 95:48
     - destination virtual address
     - 256 B aligned
   * - 111:96
     - ``count``, chunks
     - 1 to 65535
   * - 127:112
     - reserved
     - written as 0, ignored

A virtual address selects window ``va[47:43]`` and an offset ``va[42:0]`` inside it. Each host has 32 windows.

.. list-table:: Window entry (128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - host physical base address; bits 7:0 are ignored and taken as 0
   * - 106:64
     - window length in bytes
   * - 126:107
     - reserved, stored and returned by ``WIN_READ``
   * - 127
     - valid

A descriptor is translated once, when the request generator takes it from the queue. For every host, the source range ``[offset, offset + 256*count)`` must lie inside a valid source window, and the destination range must lie inside a valid destination window. The translated base of host ``h`` is the window's physical base plus the offset. Read ``c`` of host ``h`` goes to ``source_base[h] + 256*c``, and beat ``b`` of chunk ``c`` is written to ``destination_base[h] + 256*c + 64*b``.

A descriptor that breaks a rule is rejected. It issues no reads, counts in ``REJECT_COUNT`` and ``DONE_COUNT``, and leaves its code in ``LAST_REJECT``.

.. list-table:: Reject codes
   :header-rows: 1

   * - Code
     - Cause
   * - 1
     - source or destination not 256 B aligned
   * - 2
     - ``count`` is 0
   * - 3
     - source range leaves its window, or the window is not valid, at some host
   * - 4
     - destination range leaves its window, or the window is not valid, at some host

Read requests
-------------

Every chunk is read from all four hosts with one 256 B read each. The chunk goes to channel ``n mod 4``, where ``n`` counts chunks since the core reset, and takes a free slot of the 32 in that channel. The generation bit of a slot's first use after a core reset is 1. A chunk's four reads are queued together, and each host's read leaves in chunk order when its port is ready, at least a hold-back after it was queued: 0, 4 and 8 cycles for hosts 0 to 2, and 0 to 15 cycles for host 3 (see Performance). With every host's port ready, hosts 1 and 2 take a chunk's read exactly 4 and 8 cycles after host 0 does. At full rate this puts hosts of equal latency on four consecutive chunks, which lie in four different channels. Each channel then sees its chunk's four hosts arrive at a different phase, and the channels' free read cycles fall at different times. Translation takes about 13 cycles a descriptor, so descriptors of fewer than four chunks cannot hold the full rate. Clearing ``CTRL`` bit 0 stops only the taking of new descriptors: a descriptor already taken is issued to the end.

.. list-table:: Read request header (``rq{h}_header``)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - host physical address, 256 B aligned
   * - 73:64
     - tag
   * - 84:74
     - byte count, always 256
   * - 87:85
     - kind, ``000`` for a memory read
   * - 127:88
     - 0

.. list-table:: Tag (10 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - slot
   * - 6:5
     - channel
   * - 7
     - generation, toggled at each allocation of the slot
   * - 9:8
     - epoch of the core reset

Completions
-----------

The switch answers each read with one or more completions, in any order and interleaved with other reads' completions only at completion boundaries. A completion with data is sent as ``Length/16`` beats in address order. A completion without data is one beat whose data is ignored. The switch repeats the header on every beat of a completion.

The header carries the PCIe completion fields in the bit positions below (DW0 in bits 31:0). Fields not listed are ignored.

.. list-table:: Completion header fields used (``cpl{h}_header``)
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 9:0
     - Length, in DW
     - 16, 32, 48 or 64 with data; beats in the completion = Length/16
   * - 14
     - EP
     - poisoned data
   * - 19
     - T8
     - tag bit 8
   * - 23
     - T9
     - tag bit 9
   * - 28:24
     - Type
     - must be ``01010``
   * - 31:29
     - Fmt
     - ``010`` with data, ``000`` without
   * - 43:32
     - Byte Count
     - bytes left in the request, including this completion
   * - 47:45
     - Completion Status
     - ``000`` successful, any other value unsuccessful
   * - 70:64
     - Lower Address
     - low seven address bits of the first byte
   * - 79:72
     - Tag[7:0]
     - tag bits 7:0

The west station places each beat from its own completion alone. The first byte of a completion lies at chunk offset ``256 - Byte Count``, so its first beat position is ``(256 - Byte Count)/64``, and each later beat of that completion takes the next position.

The switch must keep three rules. The beats of one completion follow each other on a port with no other completion between them. The completions of one split read arrive in address order. A read gets at most one unsuccessful completion, and it covers exactly the rest of the read's Byte Count.

A beat starts a new completion when the previous completion's beats are all taken, when any field of the table above differs from the previous beat's, when it is the first beat after a core reset, or when it is the first beat after the quarantine (see Resets). A successful completion is malformed, and all its beats are dropped and counted in ``DROP_COUNT``, when any of these holds:

- Type or Fmt is not as above, or a successful completion has no data
- Byte Count is 0, over 256 or not a multiple of 64
- Lower Address is not ``(256 - Byte Count) mod 128``
- Length is 0, not a multiple of 16, or covers more beats than Byte Count

A beat is also dropped and counted when its tag's epoch is not the current one. In the channel, a beat is dropped and counted in the channel's ``DROP_COUNT`` when its slot is not open, its generation is not the open slot's, or its host has already landed that beat position.

Errors from the hosts
---------------------

- A completion with data and EP set places its beats as usual. Those beats are poisoned: their writes leave with EP set, and their data is undefined.
- A completion with unsuccessful status ends its request. The station makes one poisoned beat for each beat position from ``(256 - Byte Count)/64`` to 3, and counts it in ``UNSUCCESS_COUNT``. The slot is kept out of use after its release for at least ``CPL_TIMEOUT`` and at most 1.5 times ``CPL_TIMEOUT``, so that a late completion of the timed-out request can never land in a later use of the slot. The cooling is timed against the live ``CPL_TIMEOUT``, as the quarantine is.
- A lost completion is for the switch to time out. It must answer with an unsuccessful completion within the completion timeout, ``CPL_TIMEOUT``. The switch sends every successful completion once.
- An unsuccessful completion must have Type ``01010``, no data, a Byte Count of 1 to 256 that is a multiple of 64, and the current epoch. Otherwise it is malformed, dropped and counted in ``DROP_COUNT`` only.
- Where a descriptor breaks several reject rules, the lowest code is reported.

Each beat position of a chunk is landed exactly once by each host, so a chunk always closes after sixteen landings, with only the affected beats poisoned.

Posted writes
-------------

A chunk is closed once the write of its sixteenth landing is done. Its four beats then leave in beat order. Each beat is one 64 B posted write, presented on all four east ports together with each host's own header. A port that has taken the beat drops its valid until the other ports have taken it too. The next beat is presented only after the last port has taken the current one, so writes leave in the same order at every host.

.. list-table:: Write header (``wr{h}_header``)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - host physical address, 64 B aligned
   * - 73:64
     - 0
   * - 84:74
     - byte count, always 64
   * - 87:85
     - kind, ``001`` for a memory write
   * - 88
     - EP, set when the beat is poisoned
   * - 127:89
     - 0

A beat is poisoned when any landing at its accumulator entry was poisoned, or when a read of the entry found an uncorrectable ECC error. A single ECC error is corrected and counted. The data of a poisoned write is undefined.

A descriptor is finished when the last beat of its last chunk has been taken at the east ports. ``DONE_COUNT`` advances in queue order: a descriptor counts once it and every descriptor queued before it have finished or been rejected.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Four hosts' updates of one accumulator entry
     - summed in arrival order, which is free (see Data format)
   * - Two updates of one entry in flight in the accumulator
     - both are added, in issue order; forwarding makes the spacing invisible
   * - A host lands the same beat position twice in one use of a slot
     - the second beat is dropped and counted
   * - Two descriptors that overlap in memory
     - unordered: software must see the first descriptor counted in ``DONE_COUNT`` before it queues one that reads the first's destination or writes its source; two descriptors with one destination finish in either order
   * - Ring push to the descriptor queue while the request generator reads it
     - the push is written in a cycle without a queue read and is seen by the request generator only after that write; the push's response follows the write
   * - Ring write to a window while a descriptor uses it
     - a descriptor in flight keeps its own translated bases and is never affected; a descriptor being translated sees each host's window as it stands when that entry is read, old or new
   * - East port back-pressure on one host
     - every port waits; no port runs ahead of the others
   * - Push to a full descriptor queue
     - not done; the response has its error bit set

Register ring
-------------

The ring runs on ``clk_ring`` from ``ring_in`` through node 0 in the top, then nodes 1 to 4 in channels 0 to 3, back to ``ring_out``. Each node passes words on after one ``clk_ring`` cycle. A packet is two words on consecutive cycles with valid high.

.. list-table:: Packet word 0
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - register address
   * - 25:16
     - 0
   * - 26
     - error, in a response
   * - 29:27
     - node, 0 to 4
   * - 31:30
     - command: ``01`` read, ``10`` write, ``11`` response

Word 1 is the write data of a write request, and the read data of a response (0 for a write or an error). The addressed node takes its request off the ring and later sends its response, with the same node and address, in its place. A request for a node that does not exist comes back to ``ring_out`` unchanged. The ring master keeps one request outstanding at a time and sends the next only after the response. A response has its error bit set for an undefined address, for a push to a full queue, and for some accesses that meet a core reset (see Resets).

Registers are 32 bits and live in the core domain, so a ring reset alone keeps them. Bits that a register does not define read as 0, and writes to them are ignored. Counters wrap, and a core reset clears them. Writes to read-only registers are ignored without an error. Reads of write-only registers return 0. After a core reset the queue indices restart at 0.

.. list-table:: Node 0 (top)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x43524400
     - identity
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - bit 0: run; the request generator takes descriptors only when set
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - bits 8:0 queued descriptors, 13:9 descriptors in flight, 16 quarantine active, 18:17 epoch
   * - 0x04 to 0x07
     - ``DESC_STAGE0`` to ``3``
     - RW
     - 0
     - descriptor bits 31:0 to 127:96
   * - 0x08
     - ``DESC_PUSH``
     - WO
     -
     - any write appends the staged descriptor to the queue, and the stage registers keep their contents
   * - 0x0C to 0x0F
     - ``WIN_STAGE0`` to ``3``
     - RW
     - 0
     - window entry bits 31:0 to 127:96
   * - 0x10
     - ``WIN_WRITE``
     - WO
     -
     - writes the staged entry to window ``data[4:0]`` of host ``data[6:5]``
   * - 0x11
     - ``WIN_READ``
     - WO
     -
     - loads window ``data[4:0]`` of host ``data[6:5]`` into the stage registers
   * - 0x12
     - ``DONE_COUNT``
     - RO
     - 0
     - descriptors finished, in queue order, rejected ones included
   * - 0x13
     - ``REJECT_COUNT``
     - RO
     - 0
     - descriptors rejected
   * - 0x14
     - ``LAST_REJECT``
     - RO
     - 0
     - bits 7:0 queue index, 10:8 reject code
   * - 0x15
     - ``DROP_COUNT``
     - RO
     - 0
     - completion beats dropped at the west stations
   * - 0x16
     - ``POISON_COUNT``
     - RO
     - 0
     - write beats sent with EP, one per beat (not per port)
   * - 0x17
     - ``CPL_TIMEOUT``
     - RW
     - 256
     - quarantine time in units of 256 ``clk_core`` cycles (reset value 62.4 us)
   * - 0x18
     - ``UNSUCCESS_COUNT``
     - RO
     - 0
     - unsuccessful completions taken, one per completion

.. list-table:: Nodes 1 to 4 (channel ``node - 1``)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x43524410 + channel
     - identity
   * - 0x01
     - ``ECC_INJECT``
     - RW
     - 0
     - bit 0 arm, bit 1 double, bits 8:2 entry (slot * 4 + beat), bits 11:9 data word, bits 17:12 bit; bit 0 is cleared by hardware after use and the other fields are kept
   * - 0x02
     - ``ECC_CORRECTED``
     - RO
     - 0
     - single errors corrected
   * - 0x03
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - double errors found
   * - 0x04
     - ``DROP_COUNT``
     - RO
     - 0
     - beats dropped in the channel
   * - 0x05
     - ``STATUS``
     - RO
     - 0
     - bits 5:0 open slots
   * - 0x06
     - ``EGRESS_WAIT``
     - RW
     - 16
     - cycles a closed chunk waits before its egress reads take priority over updates

An armed ``ECC_INJECT`` flips bit ``bits 17:12`` of data word ``bits 11:9`` (and the next bit, modulo 64, when double is set) in the next SRAM write of the entry, after encoding. Its check byte is written unchanged.

Errors are counted only when the SRAM data is used. An update that takes a forwarded sum reads no SRAM and counts nothing.

Resets
------

Each reset is synchronized once in the top and reaches the channels through equal register delays, so every partition leaves reset in the same cycle. Memories keep their contents through any reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n`` alone
     - 32 ``clk_core`` cycles
     - Clears all core state: the descriptor queue becomes empty, descriptors in flight are dropped, every slot is freed, beats in the stations, crossbar, accumulator and egress are lost, counters and ``CTRL``, ``CPL_TIMEOUT``, ``ECC_INJECT`` and ``EGRESS_WAIT`` return to reset values. The epoch advances by one. A ring access meets a core reset when ``core_rst_n`` is low at any time between the arrival of its request at the node and its response. It then gets an error response, or it is done once, before or after the reset, and answered without error. A write answered with an error may have acted before the reset. Window contents stay.
   * - ``ring_rst_n`` alone
     - 8 ``clk_ring`` cycles
     - Clears the ring's own logic. Words on the ring are lost and ``ring_in`` is ignored while it is asserted. A register access in progress on the core side completes and its response is dropped. DMA goes on.
   * - both together
     - both lengths, overlapping
     - As a core reset, except that the epoch returns to 0.

After every core reset, power-up included, the request generator issues no read until ``CPL_TIMEOUT`` has passed (``STATUS`` bit 16), so that no completion from before the reset can match a new tag, even after a joint reset or four resets in quick succession. The quarantine is compared against the live register, so writing a smaller ``CPL_TIMEOUT`` ends a running quarantine sooner, and 0 ends it at once. Completions that arrive meanwhile are dropped. Malformed beats and beats of another epoch are counted in node 0's ``DROP_COUNT``, and other beats in their channel's ``DROP_COUNT``, since no slot is open. Software that needs traffic soon after a reset writes a small ``CPL_TIMEOUT`` only when it knows that no read from before the reset is still outstanding.

No port accepts a transfer while the logic behind it is in reset. Because the reset is synchronized, the ready outputs fall at most 5 ``clk_core`` cycles after ``core_rst_n`` falls, and a beat taken in those cycles is lost with the rest of the core state. They stay low while the reset is asserted and rise at most 6 ``clk_core`` cycles after ``core_rst_n`` rises. Words on ``ring_in`` are taken from 4 ``clk_ring`` cycles after ``ring_rst_n`` rises.

The pair acts as a joint reset when ``ring_rst_n`` has been low for at least 4 ``clk_ring`` cycles before ``core_rst_n`` rises. It acts as a core reset alone, and advances the epoch, when ``ring_rst_n`` falls after ``core_rst_n`` rises. In between, either can happen.

``CPL_TIMEOUT`` must cover the switch's own completion timeout plus the time a completion already sent needs to reach the west port. The epoch and generation checks then never decide a drop in normal use. They guard against a ``CPL_TIMEOUT`` set too short, and the testbench reaches them that way.

The quarantine ends for good once it has passed. Raising ``CPL_TIMEOUT`` afterwards does not start it again.

The window table's contents, valid bits included, are undefined after power-up. Software must write all 128 windows before it sets ``CTRL`` bit 0.

Performance
-----------

A channel retires one beat per cycle, so with steady traffic every west and east port moves one beat per cycle (67.2 GB/s per host at 1.05 GHz) when every host answers its reads in request order, each at a latency of its own. To hold that rate when host 3's latency lies badly against host 1's, the block may take no beat at ``cpl3`` for 5 to 11 cycles, at most once every 512 cycles, and holds host 3's reads back by 0 to 15 cycles (hosts 1 and 2 by 4 and 8). When the switch sends due completions out of request order, the block falls short of the rate (7 to 24% less in the testbench's out-of-order runs), which is an open miss of the requirements. From the cycle in which the beat that completes a chunk is taken at a west port, to the cycle in which the chunk's first write beat has been taken at all four east ports, at most 20 ``clk_core`` cycles pass when there is no other traffic and the east ports are ready.

Channel partition ports
-----------------------

``crd_channel`` is the hardened channel. Its four copies are joined by the top. The lane beat and egress beat layouts are fixed in ``rtl/crd_pkg.sv``.

.. list-table:: Lane beat (525 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 511:0
     - data
   * - 516:512
     - slot
   * - 517
     - generation
   * - 519:518
     - channel
   * - 521:520
     - beat position
   * - 523:522
     - host
   * - 524
     - poison

.. list-table:: Egress beat (535 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 511:0
     - data
   * - 513:512
     - beat position
   * - 529:514
     - chunk index in its descriptor
   * - 533:530
     - in-flight descriptor entry
   * - 534
     - poison

.. list-table:: Channel ports
   :header-rows: 1

   * - Edge
     - Ports
     - Meaning
   * - west
     - ``st_valid``, ``st_ready``, ``st_beat``
     - beats from the channel's own west station, for any channel
   * - north
     - ``dn_in{0,1}_valid``, ``_ready``, ``_beat``
     - lanes from the channel to the north, heading south
   * - north
     - ``up_out{0,1}_valid``, ``_ready``, ``_beat``
     - lanes to the channel to the north
   * - south
     - ``dn_out{0,1}_*``, ``up_in{0,1}_*``
     - the same lanes to and from the channel to the south
   * - east
     - ``eg_valid``, ``eg_ready``, ``eg_beat``
     - closed chunks' beats to the egress merge chain
   * - east
     - ``alloc_valid``, ``alloc_slot[4:0]``, ``alloc_desc[3:0]``, ``alloc_chunk[15:0]``
     - opens a slot for a chunk; always accepted
   * - east
     - ``free_valid``, ``free_slot[4:0]``
     - one-cycle pulse when a slot's fourth beat has left
   * - north, south
     - ``ring_in_valid``, ``ring_in_data[31:0]``, ``ring_out_valid``, ``ring_out_data[31:0]``
     - register ring, in from the north, out to the south
   * - north
     - ``channel_id[1:0]``, ``clk_core``, ``clk_ring``, ``core_rst_n``, ``ring_rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - identity (tied in the top), clocks, synchronous resets and scan

A beat travels on lane ``host[0]`` in each direction. The top joins ``dn_out`` of channel ``k`` to ``dn_in`` of channel ``k+1`` and ``up_out`` of channel ``k+1`` to ``up_in`` of channel ``k``. The lanes at the north edge of channel 0 and the south edge of channel 3 are tied off. Every lane input has a two-entry skid buffer with a registered ready.
