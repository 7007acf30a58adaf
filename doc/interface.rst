=========================
Julgoldite-ILC interface
=========================

Julgoldite-ILC is seen from outside through two AXI4 slave ports on the fabric clock, four channel ports on the
memory clock and one station on the configuration ring. Every fabric address that an enabled region holds maps to
one address on one channel. Software describes the regions and moves a live region to a new layout through the
station's registers. This document states what can be observed at these ports, and it is the reference for the
testbench.

Ports and parameters
====================

.. list-table:: Parameters of ``julgoldite_ilc``
   :header-rows: 1
   :widths: 22 12 66

   * - Parameter
     - Default
     - Meaning
   * - ``OUTSTANDING_READS``
     - 16
     - Read tracker entries per fabric port. Values from 12 to 20 are supported.
   * - ``RING_STATION``
     - 1
     - Station number of the block on the configuration ring.

.. list-table:: Port groups
   :header-rows: 1
   :widths: 30 40 15 15

   * - Group
     - Signals
     - Clock
     - Pins
   * - Clocks
     - ``fclk``, ``mclk``, ``rclk``, ``tclk``
     -
     - 4
   * - Resets (active low)
     - ``rst_fabric_n``, ``rst_memory_n``, ``rst_ring_n``
     - asynchronous
     - 3
   * - Test
     - ``test_mode``, ``scan_en``, ``test_domain``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``tclk``
     - 35
   * - Fabric port N (N = 0, 1)
     - ``fabN_aw*``, ``fabN_w*``, ``fabN_b*``, ``fabN_ar*``, ``fabN_r*``
     - ``fclk``
     - 722 each
   * - Channel port N (N = 0 to 3)
     - ``chN_cmd_*``, ``chN_w*``, ``chN_r*``
     - ``mclk``
     - 319 each
   * - Configuration ring
     - ``ring_in_*``, ``ring_out_*``
     - ``rclk``
     - 102

All fabric, channel and ring outputs are driven from registers, except ``AWREADY``, ``ARREADY`` and ``WREADY``,
each the AND of two registers. Their inputs are captured in registers.

Fabric ports
============

Each fabric port is an AXI4 slave with 256-bit data, 40-bit addresses and 8-bit IDs. The write address and read
address channels carry ``AxID``, ``AxADDR``, ``AxLEN[7:0]``, ``AxSIZE``, ``AxBURST``, ``AxLOCK``, ``AxCACHE``,
``AxPROT`` and ``AxQOS``. ``AxCACHE``, ``AxPROT`` and ``AxQOS`` are accepted and ignored. The master must follow
the AXI4 protocol, including ``WLAST`` on the last beat of each write. The ports never return ``EXOKAY``.

Supported transfers
-------------------

.. list-table:: Handling of fabric transfers
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Handling
   * - ``INCR``, ``AxSIZE`` = 5, ``AxLEN`` from 0 to 7, not crossing a 4 KB boundary
     - Supported
   * - ``AxLEN`` = 0 with any ``AxSIZE`` and any ``AxBURST``
     - Supported, as one whole 32-byte beat
   * - ``FIXED``, ``WRAP`` or reserved burst type with ``AxLEN`` > 0
     - ``SLVERR``
   * - ``AxSIZE`` < 5 with ``AxLEN`` > 0
     - ``SLVERR``
   * - ``AxLEN`` > 7
     - ``SLVERR``
   * - ``INCR`` that crosses a 4 KB boundary
     - ``SLVERR``
   * - Start address in no enabled region
     - ``DECERR``

A supported transfer works on whole 32-byte beats. Its address is aligned down to 32 bytes, and beat k covers
the 32 bytes at the aligned address plus 32 k. A burst crosses a 4 KB boundary when ``AxADDR[11:5]`` plus
``AxLEN`` exceeds 127. A write changes only the bytes that ``WSTRB`` enables. A read returns the whole beat, so a
narrow single-beat read finds its bytes on their usual AXI lanes.

The region check uses the aligned start address. A transfer whose start address lies in no enabled region gets
``DECERR``, even when its burst is also unsupported. An unsupported transfer inside an enabled region gets
``SLVERR``. Neither kind reaches a channel. An error read returns ``AxLEN`` + 1 beats with the error response and
data 0. An error write takes all its W beats up to ``WLAST`` and then answers B with the error response.

``AxLOCK`` set (an exclusive access) is handled as a normal access and answered ``OKAY``, as from a slave without
exclusive support.

Responses
---------

.. list-table:: Response codes
   :header-rows: 1
   :widths: 15 85

   * - Code
     - Given for
   * - ``OKAY``
     - Beats and writes that complete normally, exclusive accesses included.
   * - ``SLVERR``
     - An unsupported transfer. A read beat whose data came with ``chN_rerr``. A transfer ended by a memory reset
       (see `Memory reset alone`_).
   * - ``DECERR``
     - A transfer whose start address no enabled region holds.

``RRESP`` is given per beat. A fabric beat is made of two channel beats, and it is ``SLVERR`` when either of
them carried ``chN_rerr``. The data of such a beat is not specified. The other beats of the same burst keep their
own responses and data.

Order
-----

B responses of a port are returned in AW order, whatever their IDs. R beats of one ID are returned in the AR order
of that ID, and beats of different IDs may interleave at beat level. The beats of one burst come in address order
and the last one carries ``RLAST``. Error responses keep these rules, so an error read waits for earlier reads of
its ID.

W beats follow AW order, as AXI4 has no write ID. W beats may arrive before their AW, and a port takes them while
its 16-beat write buffer has room.

Writes of one port take effect in AW order, whatever their IDs. Reads and writes are not ordered against each
other, on one port or across ports.

A write is acknowledged on B once the data of all its fragments have entered the channel write FIFOs. A read or
write accepted on either port after that B handshake observes the write.

Requests that meet
------------------

Two transfers are in flight together when each was accepted (AW or AR handshake) before the other one's response
completed (its B handshake, or its last R handshake). The table gives the outcome wherever such transfers touch
the same bytes.

.. list-table:: Outcome of transfers on one address
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Two writes on one port
     - Applied in AW order.
   * - Two writes from different ports, in flight together
     - The result is as if the two writes had been applied one after the other, each one whole. Which of them
       comes last is free. Bytes that only one of them enables take that write's value.
   * - A read and a write in flight together, on any ports
     - Each fragment of the read (the part of it that lies in one granule) returns either the data before the
       write or the data after it. Different fragments of one read may differ.
   * - A read accepted after the B handshake of a write
     - Returns the data of that write.
   * - A write accepted after the last R handshake of a read
     - Does not change the data of that read.
   * - A read accepted after the last R handshake of another read
     - Never returns older data of a byte than that read returned.

The two writes of the second row may arrive in one cycle, split across channels in opposite orders. Both complete,
and both channels see them in the same order.

Requests also meet on shared resources. The reorder bank space and the grants of the request crossbar are shared
between the ports, and the order in which the ports get them is free. Two rules hold for bank space:

* A fabric read that lacks reorder bank space keeps its turn, and no other fabric read may reserve space in the
  banks that it needs until it is granted. With ``RREADY`` high on both ports, it waits only until the reads
  already granted into those banks have returned. When the waiting read is the only read of its port in flight,
  outside a migration and without register writes, at most one read of the other port whose AR handshake came
  after the waiting read's AR handshake is presented before it on a channel that it needs.
* Bank space is not given twice. A granted read always returns its own data.

Ready and back-pressure
-----------------------

``AWREADY``, ``WREADY`` and ``ARREADY`` are low while ``rst_fabric_n`` or ``rst_memory_n`` is asserted, and stay low
after a reset until the port can take transfers again, as `Resets`_ states. Because the ready signals are
registered, a transfer may still be accepted at the first two ``fclk`` edges after the assertion. ``BVALID`` and
``RVALID`` are low from the first ``fclk`` edge after ``rst_fabric_n`` is asserted. Outside reset the ports may
hold any ready signal low for back-pressure. A ``BREADY`` held low stalls only the writes of its port. An
``RREADY`` held low stalls the reads of its port and also the other port's reads that need a bank which its unread
data fill, with the reads queued behind them, because the two ports share each bank's fabric entries and these free
in order. Neither stops a migration.

Address mapping
===============

A region is enabled when the enable bit of its layout register is set. It holds the 4 KB pages ``base_page`` to
``limit_page`` (address bits 39 to 12), both included. Where enabled regions overlap, the lowest region number
holds the address.

The layout of a region has a granule code g from 0 to 4, so the granule G is 256 bytes shifted left by g (256 B,
512 B, 1 KB, 2 KB or 4 KB). The channel mask has one, two or four bits set, and n is the number of bits set. The
channel base page cb gives channel address bits 33 to 12. For an aligned fabric address ``addr``:

* offset = ``addr`` minus (``base_page`` shifted left by 12)
* chunk = offset shifted right by (8 + g)
* lane = chunk modulo n
* channel = the lane-th set bit of the mask, counting from bit 0
* channel address = (cb shifted left by 12) + ((chunk / n) shifted left by (8 + g)) + (offset modulo G)

Channel addresses wrap at 2\ :sup:`34`. Software keeps a region's channel space in range.

A burst holds at most 256 bytes, so it crosses at most one granule boundary. In a region with two or four channels
a burst that crosses a boundary is split there into two fragments, and these always go to two different channels.
In a region with one channel the channel addresses stay contiguous across the boundary, so the burst stays one
fragment. Each fragment is a whole number of 32-byte beats and is sent as one command of twice as many 128-bit
channel beats.

For example, take a region with ``base_page`` 0x00100, granule code 0 (256 B), mask 0b0110 (channels 1 and 2) and
cb 0x00040. A read of eight beats at 0x0010_01C0 has offset 0x1C0, so its first two beats lie in chunk 1. Chunk 1
is lane 1, which is channel 2, at channel address 0x40000 + 0x0 + 0xC0 = 0x400C0 with four channel beats
(``cmd_len`` 3). The other six beats lie in chunk 2, lane 0, which is channel 1, at channel address
0x40000 + 0x100 + 0x0 = 0x40100 with twelve channel beats (``cmd_len`` 11).

Channel ports
=============

Each channel port connects one LPDDR5X channel controller. All its signals are on ``mclk``.

.. list-table:: Channel port signals
   :header-rows: 1
   :widths: 28 10 62

   * - Signal
     - Direction
     - Meaning
   * - ``chN_cmd_valid``, ``chN_cmd_ready``
     - out, in
     - Command handshake.
   * - ``chN_cmd_write``
     - out
     - 1 for a write command, 0 for a read.
   * - ``chN_cmd_addr[33:0]``
     - out
     - Byte address of the first channel beat. Commands of fabric traffic and of migration copies are 32-byte
       aligned.
   * - ``chN_cmd_len[3:0]``
     - out
     - Channel beats minus one, from 1 to 15 (always odd).
   * - ``chN_wvalid``, ``chN_wready``
     - out, in
     - Write data handshake.
   * - ``chN_wdata[127:0]``, ``chN_wmask[15:0]``
     - out
     - Write data and byte enables (1 writes the byte). A beat may have ``wmask`` 0.
   * - ``chN_wlast``
     - out
     - Last write beat of a command.
   * - ``chN_rvalid``
     - in
     - Read beat valid. There is no ready signal.
   * - ``chN_rdata[127:0]``, ``chN_rerr``, ``chN_rlast``
     - in
     - Read data, an error flag for this beat, and the last beat of a command.

A fabric beat maps to two consecutive channel beats. The first carries bytes 0 to 15 of the fabric beat
(``WDATA[127:0]`` and ``WSTRB[15:0]``, or ``RDATA[127:0]``), and the second bytes 16 to 31. Channel beat k of a
command is at ``cmd_addr`` + 16 k.

The block presents commands in the order in which they were granted. The command and the write data stay
unchanged while valid is high and ready is low. Write data follow the order of the write commands, with
``cmd_len`` + 1 beats per command and ``wlast`` on the last. A write command may be presented before or after its
data. The block holds at most one write command per channel whose data it has not yet received in full from the
fabric. The data of the other write commands that it has presented are already inside the block, and they are
presented as ``wready`` allows.

Read data have no ready because the block reserves reorder space for each read before it presents the command.
The block takes a read beat in any cycle in which ``rvalid`` is high.

Requirements on the channel controller
---------------------------------------

The controller attached to a channel port must:

* return the read data of its read commands in command order, ``cmd_len`` + 1 beats per command with ``rlast``
  on the last. Idle cycles are allowed between and within commands.
* execute the commands to one address in command order.
* accept a write command without waiting for its data, and accept write data whether or not the command has been
  taken.
* keep accepting and executing read commands while an earlier write command waits for its data. Only a read of
  the bytes of that write may wait behind it.
* write only the bytes that ``wmask`` enables, and accept beats with ``wmask`` 0.
* be reset by ``rst_memory_n``, like the block's memory side, and keep its ports idle during that reset.

The third and fourth rules prevent a deadlock with a fabric master that forwards read data into the data of an
earlier write on the same channel. The block presents no read, from either port, whose bytes overlap those of
such a write until the write's data are all inside the block. A master that forwards must still not take the
forwarded read from the bytes of the write itself, nor send it on either port behind a read of those bytes,
because a port's reads are granted in order and the forwarded read would then wait for the write.

Configuration ring
==================

The ring runs on ``rclk`` and carries one packet per cycle in each direction.

.. list-table:: Ring packet
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Meaning
   * - ``valid``
     - The slot holds a packet.
   * - ``kind[1:0]``
     - 0 read request, 1 write request, 2 response, 3 error response.
   * - ``station[5:0]``
     - Station number. A response keeps the number of its request.
   * - ``addr[9:0]``
     - Byte address of a 32-bit register. Bits 1 and 0 are ignored.
   * - ``data[31:0]``
     - Write data, read data or the echo of the written value.

A read or write request whose station number equals ``RING_STATION`` is consumed. Its response leaves on
``ring_out`` one cycle later in the same slot, with the same station number and address. A read is answered with
kind 2 and the register value. A write is answered with kind 2 and the data of the request. All other packets
(requests for other stations, and responses of any station) pass to ``ring_out`` unchanged, one cycle later.
An empty slot passes as an empty slot.

A request is answered with an error response (kind 3, data 0) that changes nothing when:

* its address is not in the register map,
* it writes a read-only register,
* it writes a register of the region under migration while the migration is in DRAIN, COPY or FAILED,
* it writes a region layout with the enable bit set and a granule code above 4 or a mask without one, two or
  four bits set,
* it is a migration start that is refused (see `Start and refusal`_),
* it arrives while the station is being restored after a ring reset (``STATUS.restoring`` is 1).

Register map
------------

All registers are 32 bits wide and reset to 0, and unused bits read 0. All regions therefore start disabled. The
region registers repeat for r = 0 to 7 at a stride of 16 bytes.

.. list-table:: Registers
   :header-rows: 1
   :widths: 12 24 8 56

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4A494C01
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ``sync_busy``, 1 from a region register write (one that leaves the value unchanged included) or an
       accepted migration start until it is in effect. It may also read 1 while a page of a migration is recorded
       and while the station restores the region unit after a fabric reset. [1] ``restoring``, reads 0 in every
       normal response, because requests during a restore get error responses.
   * - 0x010
     - ``MIG_REGION``
     - RW
     - [2:0] region to migrate
   * - 0x014
     - ``MIG_LAYOUT``
     - RW
     - [2:0] target granule code, [11:8] target channel mask
   * - 0x018
     - ``MIG_CHANNEL_BASE``
     - RW
     - [21:0] target channel base page
   * - 0x01C
     - ``MIG_COMMAND``
     - WO
     - [0] writing 1 starts a migration. Reads return 0.
   * - 0x020
     - ``MIG_STATUS``
     - RO
     - [2:0] state (0 IDLE, 1 DRAIN, 2 COPY, 3 DONE, 4 FAILED), [6:4] region of the last accepted start,
       [11:8] reason of the last refusal (0 none, 1 busy, 2 region disabled, 3 illegal layout, 4 overlap)
   * - 0x024
     - ``MIG_POINTER``
     - RO
     - [19:0] index within the region of the next page to copy, which equals the number of pages copied
   * - 0x100 + 16 r
     - ``REGIONr_BASE``
     - RW
     - [27:0] first page
   * - 0x104 + 16 r
     - ``REGIONr_LIMIT``
     - RW
     - [27:0] last page, included
   * - 0x108 + 16 r
     - ``REGIONr_LAYOUT``
     - RW
     - [0] enable, [6:4] granule code, [11:8] channel mask
   * - 0x10C + 16 r
     - ``REGIONr_CHANNEL_BASE``
     - RW
     - [21:0] channel base page

A region register write is answered at once, but it takes effect in the mapping a few ``rclk`` cycles later.
``STATUS.sync_busy`` is 1 until all accepted changes are in effect, and it falls within 1 us of the last write.
Software waits for it before it sends traffic that depends on the change.

A live region's layout is changed only through a migration. Changing any register of an enabled region while
traffic to it is in flight gives no defined data placement, and the hardware does not check for it.

The ``MIG_REGION``, ``MIG_LAYOUT`` and ``MIG_CHANNEL_BASE`` registers can be written at any time. A start copies
them, and a migration that runs is not affected by later writes to them.

Migration
=========

A migration moves an enabled region to a new layout while fabric traffic to it continues. Software writes the
region number and the target layout, then writes 1 to ``MIG_COMMAND[0]``. The region keeps its base and limit, and
the copy walks its pages in order from page index 0.

Start and refusal
-----------------

An accepted start is answered with kind 2 and sets the reason field to 0. A new migration begins in DRAIN with
the pointer at 0. A refused start is answered with an error response. It leaves the state, region and pointer
unchanged and records the reason. A write to ``MIG_COMMAND`` with bit 0 clear does nothing and is answered with
kind 2.

.. list-table:: Refusal of a start
   :header-rows: 1
   :widths: 10 20 70

   * - Reason
     - Name
     - Condition
   * - 1
     - busy
     - The state is DRAIN or COPY, or it is FAILED for another region.
   * - 2
     - region disabled
     - The enable bit of the region is clear.
   * - 3
     - illegal layout
     - The target granule code is above 4, or the target mask does not have one, two or four bits set.
   * - 4
     - overlap
     - The target channel space overlaps the current one. With ``pages`` = limit minus base plus 1, each layout
       uses the channel pages from cb up to, but not including, cb + ceil(``pages`` / n) on each of its channels.
       The start is refused when the two masks share a channel and these two page ranges intersect.

The conditions are checked in the order of the table and the first one that holds gives the reason. A start in
FAILED for the region that failed resumes that migration with the target recorded at its first start, and the
migration registers are not read again. Reasons 2 to 4 are not checked for a resume, so a resume is always
accepted. A resume passes through DRAIN like a new start and then copies from the recorded pointer.

Software starts a migration only for a region that holds at least 1 and fewer than 2\ :sup:`20` pages, the range
of the 20-bit pointer. The station does not check this, and a start for a region outside that range has no
defined result.

Drain, copy and done
--------------------

In DRAIN no request is held. From the start until the migration ends in DONE or FAILED, fabric writes to all
regions are store-and-forward, so a write command reaches a channel only after all its W beats are in the block.
DRAIN lasts until every write granted before the start has all its data in the channel write FIFOs.

In COPY the pointer P walks the region's pages. Pages below P use the new layout, page P is held, and pages above
P use the old layout. A held request waits in its port's queue and holds up the later requests of that queue. A
page is copied as sixteen chunks of 256 bytes, each read from the old layout and then written to the new one, so
each chunk is one read command and one write command of 16 channel beats. The copy reads of a page wait until no
write to the page in the old layout is still in flight. A page takes about 2,000 ``fclk`` cycles, and requests to
it wait that long.

The pointer moves from P to P + 1 only after all copy writes of page P have been presented on its channel port and
the station has recorded P + 1. Requests to page P are then released to the new layout.

``MIG_STATUS`` reads DRAIN from an accepted start or resume until the station records the first page after it,
and COPY from then on. The copy of that first page therefore runs while the status still reads DRAIN. A station
restored after a ring reset takes the region unit's state, so it reads COPY from the restore on when the copy of
the first page had begun by then.

After the last page the region's registers take the target layout and the state becomes DONE. ``REGIONr_LAYOUT``
and ``REGIONr_CHANNEL_BASE`` then read the new layout, with the enable bit set, and ``MIG_POINTER`` reads the page
count.

On each channel the commands for a page p of the migrating region appear in this order:

1. fabric commands for page p in the old layout,
2. the copy reads and copy writes of page p,
3. fabric commands for page p in the new layout.

Copy read errors and FAILED
---------------------------

A chunk whose copy read returns ``chN_rerr`` on any beat is never written. It is read once more. When the second
read also returns an error, the migration stops in FAILED at page P. Pages below P stay in the new layout, page P
and the pages above it are served from the old layout, and held requests are released. ``MIG_STATUS`` shows
FAILED with the region, and ``MIG_POINTER`` shows P. The region's registers cannot be written in FAILED, and a
start for another region is refused as busy. A start for the same region resumes the migration, which drains
again and then copies from P.

Resets during a migration
-------------------------

A memory reset during COPY makes the copy start page P again from its first chunk once the reset has ended. This
is not a failure. A fabric reset during a migration restores the descriptors, state, target and pointer from the
station, and the copy starts page P again. This is safe because requests to page P were held throughout. No copy
command reaches a channel until the region unit has been restored in full. A start or resume written while the
station restores the region unit takes effect through the restore. The region unit drains at once and begins the
copy when the restore ends, and ``STATUS.sync_busy`` reads 1 until then. A ring reset during a migration leaves
the migration running, and the station is restored from the region unit.

Resets
======

The three resets are active low and asynchronous at the pins. Each is synchronized into its own domain, and each
domain also sees the other resets through synchronizers.

.. list-table:: Resets
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Clears
     - Also resets
   * - ``rst_fabric_n``
     - All ``fclk`` logic, the fabric ports and the region unit
     - The fabric masters, which are reset with the ports
   * - ``rst_memory_n``
     - All ``mclk`` logic and the channel FIFOs
     - The four channel controllers
   * - ``rst_ring_n``
     - The ``rclk`` logic, the station's ring interface and registers
     - The rest of the ring

A reset must be asserted for at least 40 ns (8 ``rclk`` cycles) with all clocks running. This holds for each reset
alone and for any set of them together.

Fabric reset alone
------------------

The state of the ``fclk`` logic is cleared. Responses owed to the fabric at the reset are lost. The memory side
finishes every command that was queued or already presented. The missing write beats of a write command are sent
with ``wmask`` 0, with ``wlast`` on the last beat. Read beats still owed by the channels are taken and discarded.

Writes that were acknowledged before the reset are kept. A write that was not acknowledged may have been applied
in whole, in part or not at all.

The fabric ports stay not ready until the memory side has emptied its FIFOs and owes no beat, and the region unit
has been restored from the station. This takes less than 2 us after the reset ends, provided the controllers take
the commands and data owed to them.

Memory reset alone
------------------

The channel ports are idle during the reset. ``AWREADY``, ``WREADY`` and ``ARREADY`` stay low until the memory
side has left reset, and they rise within 1 us after ``rst_memory_n`` is deasserted when
``RREADY`` and ``BREADY`` are high.

Each read and write that a fabric port accepted and has not answered in full is still answered in full. A read
returns its remaining beats, and a write takes its remaining W beats after the reset and then returns B. Their
responses are ``SLVERR``, with R data 0. A transfer that gets ``DECERR`` or ``SLVERR`` for its address or burst
keeps that response. Responses that had already left the memory side when the reset was asserted may still
complete with ``OKAY`` and correct data. A write whose W beats had all entered the channel write FIFOs before the
reset may still be answered ``OKAY``. Once a read has returned a ``SLVERR`` beat for this reason, its later beats
are ``SLVERR`` too.

The memory contents at the bytes of these writes are not defined. A memory reset also loses every write that
the channel controllers had accepted and not yet executed, whether a fabric write or a copy write. Any write
acknowledged before the reset may therefore be lost in whole or in part, and a page recorded before the reset may
have lost copy data that were still in a controller, which leaves its new-layout contents undefined.

Ring reset alone
----------------

The station's ring interface and registers are cleared. ``ring_out_valid`` is low during the reset, and packets
that arrive then are dropped. Packets that arrive in the first three ``rclk`` cycles after ``rst_ring_n`` rises
may also be dropped, those for other stations included, because the station's reset is released through two
flops. Later packets pass through as usual. The region unit runs on, so fabric traffic is not affected. After the
reset the region unit writes its descriptors, migration state, target and pointer back into the station. Until
this is done, which takes less than 2 us, every request to the station, a read of ``STATUS`` included, gets an
error response. ``MIG_REGION``, ``MIG_LAYOUT``, ``MIG_CHANNEL_BASE`` and the refusal reason read 0 after the
restore. ``MIG_STATUS``, apart from its reason field, and ``MIG_POINTER`` are restored from the region unit and
read as before the reset, or as the migration has moved on since. When the reset came just after the station
recorded a page, the pointer reads one lower until that page is recorded again.

Resets together
---------------

A region unit that was itself reset asks the station to restore it, and a station that was itself reset restores the
defaults. A fabric reset and a ring reset together therefore leave all regions disabled and no migration. A fabric
reset that starts while the station is still restoring after a ring reset has the same result, since the station
then answers the region unit with the defaults. A second reset of either side during a restore starts that
restore again from its first item, so the region unit and the station are each restored in full or both hold the
defaults. For a second reset near the end of the other side's restore, either outcome may come, the defaults or
the restored state, and the station and the region unit always agree. A
memory reset together with either other reset has the effects of each reset alone.

After any reset ends, a port accepts a transfer in the first cycle that the rules above allow.

Test modes
==========

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 12 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking
   * - functional
     - 0
     - 0
     - ``fclk``, ``mclk`` and ``rclk`` clock their domains.
   * - shift
     - 1
     - 1
     - All scan flops are clocked by ``tclk``.
   * - capture
     - 1
     - 0
     - The OCC that ``test_domain`` selects (0 ``fclk``, 1 ``mclk``) gives two pulses of its PLL clock after
       ``scan_en`` falls. The other OCC gives none. ``rclk`` sinks are clocked by ``tclk``.

In capture each OCC synchronizes the falling ``scan_en`` into its PLL clock, then opens its clock gate for two
full periods, and stays closed until ``scan_en`` rises again. No pulse is shortened. The tester keeps ``tclk``
low while ``scan_en`` changes, and it waits at least 20 PLL periods after ``scan_en`` falls before it raises
``scan_en`` again.

In test mode the reset synchronizers pass the reset pins straight through, so the tester controls the resets.
There are 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. Each chain stays within one clock domain.
The chains are inserted after synthesis, so the RTL ties ``scan_out`` to 0. In functional mode ``scan_in`` is
ignored and ``scan_out`` is not defined.

Figures
=======

The throughput figures are measured under one condition. One port alone carries ``INCR`` bursts of eight aligned
full-width beats at sequential addresses over a region with four channels and a 256 B granule, with at least four
IDs in rotation. ``RREADY`` and ``BREADY`` stay high and the master offers a new transfer in each cycle. The
channel controllers add no back-pressure beyond one beat per ``mclk`` cycle, and their latency makes an eight-beat
read's tracker entry live 110 ``fclk`` cycles without contention (from the AR handshake to the last R handshake).
The latencies are measured without contention, with one transfer at a time in an idle block.

.. list-table:: Figures and limits
   :header-rows: 1
   :widths: 28 57 15

   * - Figure
     - Definition
     - Limit
   * - ``read_beats_per_cycle``
     - R handshakes of the port divided by ``fclk`` cycles, over a steady-state window of at least 2,000 cycles
       after warm-up. The lower of the two ports.
     - at least 0.98
   * - ``write_beats_per_cycle``
     - W handshakes of the port divided by ``fclk`` cycles, counted in the same way.
     - at least 0.98
   * - ``request_latency_cycles``
     - Time from the ``fclk`` edge of the AR or AW handshake to the ``mclk`` edge after which ``chN_cmd_valid`` is
       first high with that request's command, divided by the ``fclk`` period. For two fragments, the later command.
       The largest value of the run.
     - at most 12
   * - ``return_latency_cycles``
     - Time from the ``mclk`` edge that takes the last channel beat (``rvalid`` and ``rlast``) of the burst's
       fragment that arrives last to the ``fclk`` edge of the burst's last R handshake, divided by the ``fclk``
       period. The largest value of the run.
     - at most 11

Both rates hold for each direction alone and for reads and writes at once on one port. The full write rate holds
while consecutive bursts rotate across the four channels. A run of bursts to one channel drains at that channel's
rate of about 0.47 fabric beats per ``fclk`` cycle once the port's 16-beat write buffer has filled.
