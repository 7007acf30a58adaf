=============================
Julgoldite-ILC specification
=============================

Julgoldite-ILC is the memory interleave controller of the SoC. It sits between the coherent fabric and the four
LPDDR5X-8533 x16 channel controllers. Two AXI4 fabric ports bring reads and writes in, and four channel ports
carry commands and data out. Each address region is striped across one, two or four channels at a granule that
software chooses per region, from 256 B to 4 KB, and a migration unit can move a live region to a new layout
while traffic to it continues.

A request is mapped through one of eight region descriptors, cut at granule boundaries into per-channel
fragments, and sent to the channels. Read data come back into a reorder buffer banked by channel and are returned
to the fabric in AXI order. The block is built as one flat level on ASAP7 with eight SRAM macros. The requirement
first expected about 50,000 placed instances and the plan about 55,000 (section *Area and core size*); the layout of
c6c6eb1 measures 157,009 placed instances, from 122,784 synthesized cells at ``OUTSTANDING_READS`` = 16.

The behaviour at the ports and registers is specified in the interface document (*Julgoldite-ILC interface*).
This document explains how the block produces it, and derives the main sizes and margins.

Clocks and targets
==================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 16 16 56

   * - Clock
     - Frequency
     - Period
     - Source
   * - ``fclk``
     - 1.125 GHz
     - 888.9 ps
     - Fabric PLL, through its on-chip clock controller (OCC)
   * - ``mclk``
     - 1.066 GHz
     - 938.1 ps
     - Memory PLL at the LPDDR5X command clock rate, through a second OCC, asynchronous to ``fclk``
   * - ``rclk``
     - 200 MHz
     - 5 ns
     - Configuration ring, asynchronous to both
   * - ``tclk``
     - 100 MHz
     - 10 ns
     - Tester, scan shift and ring capture

Timing is closed at SS, 0.63 V, 100 C for setup and also at FF for hold, with 5% OCV. The limits of the
specification are kept in ``signoff/julgoldite_ilc.limits.toml``. The main ones are:

.. list-table:: Main targets
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Value
   * - Setup uncertainty
     - 27 ps ``fclk``, 28 ps ``mclk``, 100 ps ``rclk`` and ``tclk``
   * - Hold uncertainty
     - 8 ps
   * - Fabric ports
     - 445 ps input delay, 400 ps output delay
   * - Channel ports
     - 375 ps each way
   * - Ring
     - 2.0 ns each way
   * - Clock skew
     - 80 ps within ``fclk`` and within ``mclk``
   * - Clock insertion delay
     - At most 350 ps from the clock pin through the OCC to every flop and SRAM pin
   * - Capture-mode latency
     - Within 25 ps of functional at every sink
   * - SLVT cells
     - At most 28% of instances, LVT unrestricted
   * - Starting utilization
     - 56%, die a 2:1 rectangle
   * - Static IR drop
     - At most 3% per rail, each SRAM taken at 3 mW
   * - Request latency
     - At most 12 ``fclk`` cycles from fabric request to channel port
   * - Return latency
     - At most 11 ``fclk`` cycles from the last read fragment in to the last beat out
   * - Throughput
     - One 256-bit beat per cycle in each direction on either port alone, when its traffic spans all four
       channels under several AXI IDs, taken as at least 0.98 beats per cycle in the workload run, for each
       direction alone and for reads and writes at once

Units and data flow
===================

.. list-table:: Units
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Clock
     - Job
   * - ``ilc_fabric_port`` (2)
     - ``fclk``
     - AXI intake with registered skid buffers, an in-order read queue, an in-order write queue, the 16-beat write
       buffer, the B and R output registers.
   * - ``ilc_request_map`` (2)
     - ``fclk``
     - Region match, offset and channel mapping under the old and the new layout, split into at most two
       fragments.
   * - ``ilc_issue`` (2)
     - ``fclk``
     - The issue loop. It compares the request's page with the page under copy and with the pages in flight,
       and then asks for a grant.
   * - ``ilc_read_tracker`` (2)
     - ``fclk``
     - ``OUTSTANDING_READS`` entries with ID, fragments and reorder addresses, per-ID order.
   * - ``ilc_write_tracker`` (2)
     - ``fclk``
     - Posted-write bookkeeping, B in AW order, pages of writes in flight.
   * - ``ilc_region_unit``
     - ``fclk``
     - Working copy of the eight descriptors, the migration state, target and pointer, and the layout epoch.
   * - ``ilc_request_xbar``
     - ``fclk``
     - 2x4 request crossbar. One decision per cycle for all channels, all fragments of a request together,
       reorder space reserved in the same decision.
   * - ``ilc_channel`` (4)
     - ``fclk``, ``mclk``
     - Command FIFO and write FIFO across to ``mclk``, channel port registers, read-beat writer, owed-beat
       counts.
   * - ``ilc_reorder_bank`` (4)
     - ``mclk`` write, ``fclk`` read
     - Two SRAM wrappers side by side (128 entries of 128 bits), the write count across to ``fclk``, free
       tracking.
   * - ``ilc_merge_xbar``
     - ``fclk``
     - 4x2 bank-read arbitration, half-beat assembly in one lane per bank for each port, per-ID order.
   * - ``ilc_migration``
     - ``fclk``
     - Drain, then copy 4 KB pages in 256 B chunks through a 256 B chunk buffer.
   * - ``ilc_ring_station``
     - ``rclk``
     - Ring interface, descriptor and migration registers, handshake to the region unit.
   * - ``ilc_occ`` (2)
     - ``fclk``, ``mclk``
     - On-chip clock controller.
   * - Wrappers
     -
     - ``ilc_sram_128x64``, ``ilc_clock_gate``, ``ilc_sync``, ``ilc_reset_sync``, ``ilc_clock_mux``,
       ``ilc_async_fifo``

A read follows this path. The fabric port takes the AR into its read queue. The request map finds the region,
computes the channel of each fragment and its channel address, and the issue stage asks the crossbar for a grant.
The grant reserves a tracker entry and the reorder space of its fragments, and writes each fragment's command
into its channel's command FIFO. The command crosses to ``mclk`` and leaves on the channel port. The channel's read
beats are written into the reorder bank of that channel on ``mclk``, and the merge reads them on ``fclk``,
assembles 256-bit beats and hands them to the port's R output in per-ID order.

A write follows the same path to the grant. Its W beats wait in the port's write buffer and move into the
channel write FIFOs in grant order. Writes are posted. A write is acknowledged on B once all its beats have
entered the write FIFOs.

Request pipeline
================

A request takes five ``fclk`` stages to reach the command FIFO.

.. list-table:: Request stages
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - Port input register.
   * - 2
     - Read or write queue, region match against the eight base and limit pairs.
   * - 3
     - Offset, granule shift and channel select for both layouts of a migrating region, split at the granule
       boundary.
   * - 4
     - Issue loop and grant, reorder space reserved for reads.
   * - 5
     - Crossbar output written into the channel's command FIFO, and write data into its write FIFO.

The issue loop has to stay in one cycle, because a held request must not let a later request of its queue pass
it. To keep it short, stage 3 computes the mapping under both the old and the new layout of a migrating region.
Stage 4 then only compares the request's page with the page under copy and with the pages in the tracker,
selects the old or the new mapping by the copy pointer, and asks for the grant. Each tracker entry stores its
page when it is allocated, and the loop needs no adder.

Latency budgets
---------------

The request latency runs from the AR or AW handshake to the channel port. The command FIFO's write pointer
crosses to ``mclk`` through two flops. The first of them waits for up to one ``mclk`` period of phase, and we count
two to three periods for the crossing. One ``mclk`` period is 1.055 ``fclk`` periods.

.. list-table:: Request latency
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Clock cycles
     - ``fclk`` cycles
   * - Stages 1 to 5
     - 5 ``fclk``
     - 5.0
   * - Write pointer to ``mclk`` through two flops
     - 2 to 3 ``mclk``
     - 2.1 to 3.2
   * - FIFO read register
     - 1 ``mclk``
     - 1.1
   * - Channel output register
     - 1 ``mclk``
     - 1.1
   * - Total
     -
     - 9.2 to 10.3

The limit is 12, which leaves 1.7 cycles at the worst phase.

The return latency runs from the ``mclk`` edge that takes the last channel beat to the last R handshake. The bank's
write count crosses to ``fclk`` in the same way.

.. list-table:: Return latency
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Clock cycles
     - ``fclk`` cycles
   * - SRAM write and write count update
     - 1 ``mclk``
     - 1.1
   * - Write count to ``fclk`` through two flops
     - 2 to 3 ``fclk``
     - 2 to 3
   * - Merge picks the fragment, SRAM read address register
     - 1 ``fclk``
     - 1
   * - SRAM read (data out 218 ps after the edge)
     - 1 ``fclk``
     - 1
   * - R output register
     - 1 ``fclk``
     - 1
   * - R handshake
     - 1 ``fclk``
     - 1
   * - Total
     -
     - 7.1 to 8.1

The limit is 11, which leaves 2.9 cycles. The first half of the last fabric beat was written one ``mclk`` cycle
before the second. The lane reads the two halves in consecutive cycles and adds no cycle. The 218 ps read time
comes from the typical-only SRAM model and is an estimate. At SS the read data still have about 600 ps to reach
the R output register.

Synchronizers have two stages. At these periods one stage has over 700 ps to resolve.

Request crossbar
================

The crossbar chooses among five requesters, which are the read and write queue heads of both ports and the copy
engine. The copy engine's requests enter beside port 1's, after both issue stages, so that a held port 1 request
does not block copy traffic. The crossbar makes one decision per cycle for all four channels and grants at most
one request in it. One rotating priority runs over the five requesters in the order port 0 read, port 0 write,
port 1 read, port 1 write, copy engine, and after a grant it moves to one past the granted requester. All
fragments of a request are granted in the same cycle or none of them. The decision checks the port's read
tracker, the command FIFO room, the write-grant rule below and the bank space of each fragment, and it reserves
that space, so the two ports cannot spend the same bank entries. A port's grant is final only when the crossbar
has taken the whole request.

Because there is one decision for all channels, all channels see the same order between the ports. When both
ports write one address in the same cycle, the later grant wins on all of them. Independent per-channel
arbiters would let two writes split across two channels be granted in opposite orders, and each channel's write
FIFO would then wait for the other port's data.

Each port keeps reads and writes in separate in-order queues, since AXI orders neither against the other and a read
that waits for a tracker entry must not stall the writes behind it.

Writes go cut-through outside a migration. A write command can be granted before its data have arrived, and its W
beats follow through the port's write buffer into the channel write FIFOs in grant order. One more rule keeps
this safe. A write is granted to a channel only when every earlier write granted to that channel has all its W
beats inside the block, in the port write buffer or the channel write FIFO. Without it, a master that forwards read
data into an earlier write could stall a channel. The channel would be waiting for the data of the first write,
while that data depended on a read queued behind a second write on the same channel. The channel controller has
a part in this too, which the interface document states.

A read rule covers the other half of that case. The controller may hold a read of a write's bytes until the
write's data arrive, and every read presented after it on the channel then waits too. So a fabric read of either
port is not granted while one of its fragments overlaps the bytes of the incomplete write on that channel. For
example, port 0 writes A cut-through and holds its W beat until its read of B on the same channel returns. If a
read of A from either port were presented before port 0's read of B, the channel would stop. Reads of other bytes,
even in the same granule, pass. For each channel's incomplete write fragment the crossbar keeps its first 256-byte
block of channel space and the offsets of its first and last 32-byte unit from the start of that block. A fragment
holds at most eight units, so a read and the write can meet only where their first blocks are equal or adjacent,
and the rest is a compare of 3-bit offsets, with no wide magnitude compare in the path. The compare is registered,
so a new read head waits one cycle when one of its channels carries such a write. Because each port's reads are
granted in order, a held read also holds every later read of its port, on any channel. A forwarding master must
therefore not queue its forwarded read behind a read of the write's bytes on either port, as the interface
document states.

From the start of a drain to the end of a migration, fabric writes are store-and-forward. A write is granted only
once all its W beats sit in the port's write buffer. Otherwise a cut-through write whose data depend on a held read
would block the copy behind it in a channel's write order.

Reads get bank space by a starvation rule. The requester that holds the priority is the first one from the
pointer on that has a request waiting. When it is a fabric read that lacks bank space, the pointer stays on it,
and no other fabric read may reserve entries in any bank that it needs until it is granted. Writes, the copy
engine and reads to other banks are still granted meanwhile. Without the rule, a stream of short reads on one
port takes each entry as it frees, and a longer read on the other port does not fit for as long as the stream
lasts. With it, the other port's read queue can pass the long read at most once, in the round of the priority
before the pointer reaches it.

Each layout change bumps an epoch in the region unit. A descriptor write, a migration start, a recorded page, the
end of a migration and a failure are all layout changes. A request that was mapped under an older epoch is mapped
again from its queue head before it can be granted. No request is granted with a stale mapping.

Reorder buffer and merge
========================

Each channel bank holds 128 entries of 128 bits in two ``fakeregfile_128x64`` macros, one for the low and one for
the high 64 bits. The eight macros hold 8 KB in all. A bank has two rings, each with a write, a read and a free
pointer. The fabric ring has 112 entries and the copy ring 16, which is exactly one 256 B chunk.

A read fragment of n channel beats reserves n consecutive entries of its ring at grant, and its command carries a
ring tag to the ``mclk`` side. A channel returns data in command order, and the ``mclk`` side writes each beat at
the next entry of the tagged ring. The ``fclk`` side frees each ring in order, and its free pointer moves past
fragments that the merge has read. An R stall on a fabric port can hold fabric ring entries but not the copy
ring, and the copy keeps moving.

The write side publishes a free-running 8-bit count of the beats written into each ring, in Gray code, and the
``fclk`` side synchronizes it. A plain Gray pointer of a 112-entry ring does not work. Such a pointer counts 0 to
223 and changes several bits at the wrap (223 to 0 is 10110000 to 00000000). A synchronizer that samples it
half-way can decode 32 written entries. The 8-bit count changes one bit per beat, including at its wrap. Each side
keeps a separate SRAM address modulo 112 and advances it by the number of new beats. Occupancy cannot exceed 112,
which is less than 256, and the count is therefore unambiguous. The copy ring has 16 entries and uses a plain Gray
count.

A bank delivers 128 bits per ``fclk`` cycle, half a fabric beat. A port needs one beat per cycle, and the merge
keeps one assembly lane per bank for each port, interleaves beats of different IDs, and reads up to four banks at
once. The oldest outstanding read of each ID is eligible and the others wait. A lane may start a fragment as soon
as its first beats are written (cut-through), which keeps the return latency short. A cut-through lane can go no
faster than its bank fills, one entry per 1.055 ``fclk`` cycles, and the merge prefers fragments whose data are
complete. With only two lanes per port, random channel traffic stalls whenever the two eligible heads share a bank,
and a cycle model gave 0.90 beats per cycle at both 16 and 20 tracker entries.

Copy data leave the merge before port 1's R register, where an R stall cannot block them.

Throughput
==========

Channel bandwidth
-----------------

A channel moves 16 bytes per ``mclk`` cycle, 17.1 GB/s, which is the rate of an LPDDR5X-8533 x16 channel. A
fabric port moves 32 bytes per ``fclk`` cycle, 36 GB/s. In fabric beats per ``fclk`` cycle, a channel gives
0.5 x 888.9 / 938.1 = 0.474 and four channels give 1.90. One port at full rate therefore needs traffic spread over
all four channels, and it uses 53% of their bandwidth. Two channels would give only 0.95.

Reads and tracker entries
-------------------------

A port sustains one read beat per cycle when its tracker holds enough beats in flight to cover the round trip. We
count the round trip as the life of a tracker entry for an eight-beat read without contention, 110 ``fclk``
cycles from the AR handshake to the last R beat. The testbench's channel model takes the latency that makes it so.

.. list-table:: Read rate against tracker size
   :header-rows: 1
   :widths: 30 35 35

   * - ``OUTSTANDING_READS``
     - Beats in flight
     - Read beats per cycle
   * - 12
     - 96
     - 0.81 in the workload run, where the master holds itself to 12 reads in flight (the plan estimated
       96 / 110 = 0.87)
   * - 16
     - 128
     - 1 (128 / 110 = 1.16 available)
   * - 20
     - 160
     - 1 (160 / 110 = 1.45 available)

At 16 entries the margin is 16%. Under full load the lifetimes grow past 110 cycles, because a cut-through lane
waits for its bank to fill, and an estimate put the rate at 1.02 to 1.08 beats per cycle. Any lane bubble eats
into that. If the workload run misses one beat per cycle at 16, the parameter is raised within 12 to 20 and the
figure is recorded.

The 112-entry fabric ring is sized from the same numbers. A port at full rate has 128 fabric beats in flight,
which are 256 channel beats or 64 per bank when the traffic rotates over the four channels. The ring leaves room
for uneven spread and for the other port.

Writes and the write buffer
---------------------------

W beats arrive at one per cycle in AW order, and each channel drains 0.474 fabric beats per cycle. Each port
therefore has one 16-beat write buffer (288 bits a beat, with strobes) that the four channels share. Each
channel drains its beats from it in grant order. A burst for a busy channel waits there while bursts for the other
channels move on.

For bursts that rotate over the four channels, a burst arrives in 8 cycles and drains in 16.9. When a burst has
just arrived, 4.2 of its beats are still in the buffer and 0.4 of the previous one. The buffer then holds about
five beats. In store-and-forward a whole burst of eight beats must sit in the buffer before its grant while the next
one arrives, which takes 16 beats. A buffer of 16 beats costs 2 x 4,608 = 9,216 flops. Per-channel write FIFOs of
eight beats instead gave about 0.77 beats per cycle for bursts to random channels in a cycle model.

The channel write FIFO across to ``mclk`` holds four 128-bit beats, and the command FIFO four entries. A freed
write FIFO slot is seen by the ``fclk`` side, refilled and seen again by the ``mclk`` side after about five
``mclk`` cycles, and four beats sustain about 80% of a channel's rate. Rotating traffic needs a quarter of the
port's beats on each channel, 0.53 of the channel's rate, which fits.

The full write rate holds while consecutive bursts rotate across the four channels. Runs of several bursts to one
channel drain at that channel's rate. For example, four IDs that write 4 KB-aligned buffers in step over a 256 B
granule send 32 beats in a row to one channel, and the port then falls to about 0.47 beats per cycle for the
length of the run. We keep this limit rather than add about 14,000 flops of buffering, and the workload run
reports the pattern's rate.

Migration
=========

Software writes the target layout and the region number, then starts the migration through the station. The
station refuses a start while another migration runs, for a disabled region, for an illegal granule or mask, and
when the new layout's channel space overlaps the old one's, because an overlapping copy would overwrite pages
that have not been copied yet.

In DRAIN nothing is held. Fabric writes turn store-and-forward, and the unit waits until each write granted
before the start has all its data in the channel write FIFOs. A drain that held requests could deadlock with a
write granted before the start whose data depend on a read of the region.

In COPY the pointer P walks the region's 4 KB pages. Pages below P use the new layout, page P is held, and pages
above P use the old layout. A page is copied as 16 chunks of 256 bytes. Each chunk is read from the old layout into
the copy ring of its channel's bank, passes through the 256 B chunk buffer and is written to the new layout. The
copy reads of a page wait until no old-layout write to that page is still in flight. A chunk needs about one
read round trip plus 16 ``mclk`` cycles for its write, about 125 ``fclk`` cycles. A page takes about 2,000
cycles (1.8 us) and requests to it wait that long. A region of 1 MB (256 pages) takes about 0.46 ms.

When all copy writes of page P have been presented on their channel ports, the unit sends PAGE_DONE to the station.
The station records P + 1 and answers PAGE_RECORDED, and only then does the unit move the pointer and release the
requests to page P. Channel order keeps these requests behind the copy. The order matters after a fabric reset.
The unit then restores the pointer from the station and copies that page again, and this is only safe if no
request to the page was released before the station recorded the next pointer. Otherwise the new copy would
overwrite writes that had already been acknowledged.

After the last page the descriptor takes the new layout and the station reports DONE.

A chunk whose copy read fails is not written. It is read once more, and a second failure stops the migration in
FAILED at P, with the lower pages in the new layout and the rest in the old one. Store-and-forward ends there. A new
start for the same region resumes the migration, and it passes through DRAIN again before it copies from P, because
cut-through writes granted while the migration stood still could otherwise block the copy as in the R3 case. A
memory reset during COPY makes the unit copy the page at the pointer again from its first chunk, since copy data
that arrived as ``SLVERR`` must not be written.

Region unit and ring station
============================

The station on ``rclk`` keeps the registers that software sees, and the region unit on ``fclk`` keeps the working
copy that the mapping uses. They talk through two four-phase handshakes, one in each direction. The sender sets
the message and raises its request. The receiver synchronizes the request, takes the message and raises its
acknowledge. The sender, seeing the acknowledge, lowers the request, and the receiver then lowers the acknowledge.
The message stays stable while request or acknowledge is high.

One message takes two synchronizations in each clock, about 5 ``fclk`` and 5 ``rclk`` cycles, or roughly 40 ns
with the station's processing. The station sends descriptor changes one at a time, and eight changed regions are
in effect after about 0.3 us. A restore carries eleven messages and takes about 0.45 us. The interface document
gives looser bounds for both, for the testbench's watchdogs.

Each side restores the other after a reset. A region unit leaving reset asks the station for the
descriptors, the migration state, the target and the pointer. A station leaving reset waits for the region unit to
dump the same items, unless the unit is itself waiting to be restored, in which case the station gives the
defaults. A side that is reset in the middle of a handshake drops its levels to 0. A message can then arrive
twice, and the receiver treats descriptor and restore messages as idempotent and ignores a PAGE_RECORDED that it is
not waiting for.

A few rules keep a restore whole when resets and starts meet it:

* A region unit leaving reset acknowledges and drops every station message until its own restore request has been
  delivered, because the station may still be sending a restore begun for an earlier reset. It may drain during
  its restore, but it starts or ends a copy only once the restore has ended.
* A restore request starts the station's restore from its first item. While a message from the unit waits to be
  taken, the station launches none, so no message is built from an item index that is being set back.
* At the end of a ring reset the unit launches nothing in the cycle in which its dump index returns to 0, for the
  same reason.
* A start that the station accepted before it sends the restore's migration message is carried by that message,
  and the station does not send it again after the restore.

The copy engine tracks its owed copy read apart from the run. When a run ends or starts over with a read owed, the
read's beats are taken and dropped, and the next run's first read waits for them, so a run never takes another
run's data as its chunk. Each channel's page end is judged as that channel's copy writes leave: the count of
writes sent is compared with the count at the chunk's push until it is reached, and the target is then cleared,
because an 8-bit distance kept past that point wraps once 128 writes of other traffic have passed. Copy writes
that complete on several channels in one cycle are all counted. The engine also counts its copy writes granted and
not yet complete across runs, because a write of a failed run can still wait in its mover for ``wready``. A new
run takes the writes owed at its start as stale and does not count their completions as its own, so it never
ends its page before all sixteen of its own chunks are written. A memory reset discards every owed copy write.

Clocks, resets and test
=======================

Clock structure
---------------

Each fast clock enters through its OCC, which holds a clock gate and a clock mux to ``tclk``. In functional mode
the gate stays open and the mux selects the PLL clock. In shift all scan flops are clocked by ``tclk``, and the
``rclk`` sinks reach ``tclk`` through ``u_rclk_mux``. In capture the OCC that ``test_domain`` selects synchronizes
the falling ``scan_en`` into its PLL clock and opens the gate for two pulses. The mux switches only while both of
its inputs are quiet. The OCC control flops run on the raw PLL clock and are left out of scan, because they must
count PLL edges while the scan flops capture.

No constraint creates a generated clock on an OCC output. The port clocks propagate through the OCC cells, and
each sink is timed against ``fclk``, ``mclk``, ``rclk`` or ``tclk`` by name. The OCC's gate and mux sit in the tree of
each sink, and capture uses the same tree as functional mode, which is how capture latency stays within 25 ps
of functional.

In capture the tester fires one fast domain per pattern, so paths between ``fclk`` and ``mclk`` are false there,
while the crossings keep the bounds that they have in functional mode. Each crossing carries a maximum delay of at
most the faster clock's period, measured without clock latency, and has no hold check.

There is no divided clock in the design. Each domain has clock gating, through ``ilc_clock_gate``, on register
groups that hold for many cycles (write buffer beats, queue and tracker entries, descriptors).

Resets
------

Each reset is synchronized in its domain by ``ilc_reset_sync`` (assertion asynchronous, release through two
flops), and each domain also sees the other resets through further synchronizers. Logic resets are synchronous
from these outputs. The scan flops then need no asynchronous reset, and storage arrays have no reset. In test mode
the reset synchronizers pass the pin's level and the tester controls the resets.

The minimum reset length follows from the slowest clock that must see it. The assertion reaches all domains
asynchronously, but synchronous logic clears only at a clock edge, and an assertion may arrive just after one. The
synchronizers of the handshakes between the station and the region unit hold stale levels for two more ``rclk``
edges after the other side has dropped them, and the side in reset must stay there until these have flushed. That
makes four ``rclk`` cycles, 20 ns. We double it to 40 ns (8 ``rclk`` cycles), which is 45 ``fclk`` and 42 ``mclk``
cycles and covers the pipelines in the fast domains.

A fabric reset alone lets the memory side finish the commands that are queued or already sent. The FIFO pointers
on both sides belong to the memory reset, and a fabric reset empties the FIFOs rather than clearing them. This
keeps a write command that has only part of its data from shifting the data of all later writes on its channel.
The missing beats are padded with ``wmask`` 0. A memory reset alone ends owed reads and pending writes with
``SLVERR`` so that no tracker entry waits for beats that will not come. A ring reset alone clears only
the station, which the region unit then restores.

Scan
----

The 16 scan chains are inserted after synthesis. Each chain holds one clock domain, the chains are balanced within
a domain, and the number of chains per domain follows its share of the flops. No chain ends on the first stage of
a synchronizer. Clock gates take ``scan_en`` on their test pin.

In capture the fall of ``scan_en`` must reach every scan flop's SE pin and every clock gate's test pin before the
first pulse. The selected OCC sees the fall through its two synchronizer stages, and its pulse enable and clock
gate open the clock at the third PLL edge after the fall at the earliest, 2.67 ns at ``fclk`` and 2.81 ns at
``mclk``. The capture constraints therefore leave ``scan_en`` free and bound every path from it by two ``fclk``
periods (1777.8 ps, without clock latency). The remaining period covers the first stage's setup and the
difference between the OCC's clock and the sinks' clocks. There is no hold check on it, because ``scan_en``
changes only while the clocks are quiet. Each OCC's mux select follows ``scan_en`` too, and the constraints hold
its pins at the capture value, since the mux switches only while both of its clocks are quiet.

Floorplan and power
===================

Pins
----

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 12 44 12 14 18

   * - Edge
     - Contents
     - Pins
     - Length
     - Density
   * - North
     - Fabric port 0 (west half) and port 1 (east half), each 722 pins grouped AW 75, W 291, B 12, AR 75, R 269
     - 1,444
     - 233 um
     - 6.2 per um
   * - South
     - Channels 0 to 3 from west to east, each 319 pins (command 41, write 147, read 131)
     - 1,276
     - 233 um
     - 5.5 per um
   * - West
     - Ring 102, clocks 4, resets 3, test 35
     - 144
     - 117 um
     - 1.2 per um

North and south pins sit on the vertical layers M5 (48 nm pitch) and M7 (64 nm pitch). On the north edge there is
one pin per 161 nm, or one per 3.4 M5 tracks. With the pins alternating between M5 and M7, each layer carries one pin
per 323 nm, which is one per 6.7 M5 tracks or per 5 M7 tracks. The west pins sit on the horizontal layers M4
and M6.

Area and core size
------------------

Most of the cells are flops. The largest groups are fixed by the architecture:

.. list-table:: Flop estimate
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Flops
   * - Port write buffers, 2 x 16 beats x 288 bits
     - 9,216
   * - Fabric port skid buffers and B and R output registers
     - about 2,800
   * - Read trackers, 2 x 16 entries
     - about 2,600
   * - Channel write FIFOs, 4 x 4 beats x 145 bits
     - 2,320
   * - Copy chunk buffer, 256 bytes
     - 2,048
   * - Channel port registers and command FIFOs
     - about 1,900
   * - Descriptors in the region unit and the station
     - about 1,400
   * - Merge lanes, 2 ports x 4 lanes x 128 bits
     - 1,024
   * - Queues, mapping pipeline, write trackers, migration, pointers and synchronizers
     - about 5,200
   * - Total
     - about 28,500

.. list-table:: Area
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 28,500 scan flops at 0.3645 um\ :sup:`2`
     - 10,390 um\ :sup:`2`
   * - Combinational logic, clock gates and about 1,200 hold buffers
     - about 2,600 um\ :sup:`2`
   * - Standard cells
     - about 13,000 um\ :sup:`2`
   * - Eight SRAM macros of 8.36 by 33.6 um
     - 2,247 um\ :sup:`2`
   * - Cells and macros
     - about 15,250 um\ :sup:`2`

At 56% utilization the core needs 27,230 um\ :sup:`2`, and a 2:1 rectangle of that area is 233 by 117 um. The
count comes to about 55,000 instances against the 50,000 first expected. The first synthesis decides both.

The first synthesis of the whole design (commit 7689004, ``runs/placement.rst``) gave 115,706 cells, 37,375
registers and 21,863 um\ :sup:`2` with the SRAMs, so the core at 56% came out at 309 by 155 um and placement holds
about 149,000 instances with taps and repair buffers. The outline settled at 318.6 by 159.3 um with the netlist
frozen at RTL freeze, and the floorplan script keeps it since, so later RTL changes move the utilization (56.8%
for the mended RTL of ``runs/rtl_mends.rst``). The estimate above missed in two places. The registers grew
by the eight-beat channel write FIFOs (four beats gave 0.85 write beats per cycle), the merge's read-ahead queues
that keep the return latency within 11 cycles, and the pipelining of the request side for the fabric clock. The
logic grew far more, to about 78,000 cells. Each channel's write mover selects 144 bits out of both ports' 16-beat
buffers and each merge lane selects among its tracker entries, which accounts for part of it; the count by unit
below shows how much. The design is not cut down to the planned count. ``OUTSTANDING_READS`` stays at 16, because
12 gives only 0.81 read beats per cycle.

The table below counts the design as built by unit. It comes from ``checks/unit_size.py``, run on the synthesized
netlist and on the routed netlist of the layout of c6c6eb1 (``make route`` on that commit), both from the frozen RTL
at ``OUTSTANDING_READS`` = 16. Synthesis runs flat and keeps the names of the registers, the clock gates and the
cells the RTL instantiates, so a cell's unit is the first component of its instance name (``u_port0`` in
``u_port0.g_slot[4].data_held[14]``). The other 82,129 synthesized cells have names like ``_123_``. The script gives
such a cell to the unit whose named cells its outputs reach, through other unnamed cells and through the layout's
buffers. A cell whose outputs reach several units counts as shared, and the three largest shared sets have rows of
their own. The cells that the layout adds are counted by kind. Areas are the Liberty areas of the slow-corner files
that ``flow/libraries.tcl`` reads, and the SRAMs (280.9 um\ :sup:`2` each) and the physical-only cells count at
their LEF sizes. Each row sums the script's rows for the units named; logic cells include the 203 clock gates, and
the registers are the same 40,446 in both netlists. The 157,009 placed instances are the count of
``checks/slvt_share.py`` on the routed DEF: its 311,791 components without the 68,716 fillers, 80,060 decaps and
6,006 taps and edge cells, which the netlist counts alike.

.. list-table:: Measured size by unit
   :header-rows: 1
   :widths: 34 12 10 11 11 14 8

   * - Unit
     - Flops planned
     - Registers
     - Logic cells, synthesized
     - Logic cells, routed
     - Cell area, routed, um\ :sup:`2`
     - Share of placed
   * - Fabric ports ``u_port0``, ``u_port1``
     - about 12,000
     - 12,670
     - 6,460
     - 6,086
     - 5,256.6
     - 11.9%
   * - Merge ``u_merge_xbar``
     - 1,024
     - 6,590
     - 8,621
     - 8,106
     - 3,281.2
     - 9.4%
   * - Shared by the merge and the fabric ports
     -
     -
     - 3,358
     - 3,258
     - 388.0
     - 2.1%
   * - Read trackers ``u_read_tracker0``, ``u_read_tracker1``
     - about 2,600
     - 2,192
     - 6,325
     - 5,973
     - 1,442.2
     - 5.2%
   * - Shared by the merge and the read trackers
     -
     -
     - 5,962
     - 5,090
     - 431.7
     - 3.2%
   * - Channels ``u_channel0`` to ``u_channel3``
     - about 4,200
     - 7,392
     - 13,291
     - 12,865
     - 4,361.9
     - 12.9%
   * - Write movers ``u_write_mover0`` to ``u_write_mover3``
     - in the 5,200
     - 3,048
     - 6,305
     - 6,074
     - 1,892.6
     - 5.8%
   * - Shared by the four write movers
     -
     -
     - 5,784
     - 5,546
     - 771.0
     - 3.5%
   * - Request maps ``u_map0``, ``u_map1``
     - in the 5,200
     - 1,680
     - 9,770
     - 9,308
     - 1,662.6
     - 7.0%
   * - Region unit ``u_region`` and station ``u_station``
     - about 1,400
     - 2,375
     - 5,008
     - 4,807
     - 1,417.9
     - 4.6%
   * - Migration ``u_migration``
     - 2,048 and part of the 5,200
     - 2,326
     - 936
     - 882
     - 939.5
     - 2.0%
   * - Reorder banks ``u_bank0`` to ``u_bank3``
     - in the 5,200
     - 1,084
     - 5,266
     - 5,638
     - 904.9 and 8 SRAMs 2,247.2
     - 4.3%
   * - ``u_request_xbar``, ``u_issue0``/``1``, ``u_write_tracker0``/``1``
     - in the 5,200
     - 1,064
     - 2,063
     - 1,947
     - 613.2
     - 1.9%
   * - OCCs, reset synchronizers, ``rclk`` mux, top-level registers
     - in the 5,200
     - 25
     - 35
     - 45
     - 12.0
     - 0.0%
   * - Shared by other sets of units
     -
     -
     - 3,154
     - 2,784
     - 225.8
     - 1.8%
   * - Clock tree
     -
     -
     -
     - 2,760
     - 621.8
     - 1.8%
   * - Timing repair (rebuffering, remapped gates, slew)
     -
     -
     -
     - 26,459
     - 2,053.7
     - 16.9%
   * - Hold buffers
     -
     -
     -
     - 7,770
     - 531.3
     - 4.9%
   * - Port buffers and scan-out gates
     -
     -
     -
     - 1,157
     - 134.6
     - 0.7%
   * - Cells and macros
     - about 28,500
     - 40,446
     - 82,338
     - 116,555
     - 26,942.7 and 8 SRAMs 2,247.2
     - 100%
   * - Taps, edge cells, fillers and decaps (physical only)
     -
     -
     -
     - 154,782
     - 16,214.7
     -

Synthesis thus gives 40,446 registers, 82,338 logic cells and eight SRAMs, 122,792 instances and 20,995.8
um\ :sup:`2` of cells (23,243 um\ :sup:`2` with the SRAMs). The layout adds 38,146 cells of its own, its repair
removes or remaps 4,466 of the unnamed synthesized cells, and each load of a tie cell gets its own (537 more), which
makes 157,009 placed instances and 26,942.7 um\ :sup:`2` of cells.

The registers grew from about 28,500 to 40,446. The fabric ports (12,670 against about 12,000) and the read trackers
(2,192 against about 2,600) hold what was planned. The merge holds 6,590 against the 1,024 of its lanes: 4,096 are
the four-entry queues of low halves that each of the eight lanes reads ahead, 1,024 the two ports' R output queues
and 640 the copy path. The channels hold 7,392 against about 4,200, of which 4,608 are the eight-beat write FIFOs.
The region unit and the station hold 2,375 against about 1,400, because each keeps its own copy of the eight
descriptors and the region unit a decoded form besides. The units planned together at about 5,200 (maps, write
movers, banks, request crossbar, issue, write trackers, synchronizers and the migration beyond its 2,048-bit chunk
buffer) hold 7,179, of which the write movers' staging takes 3,048.

The logic grew far more than the registers: 82,338 synthesized cells against about 26,500 in the plan's 55,000
instances besides the flops, two logic cells per register where the plan had one. Three groups make up more than
half of it: the merge with the logic it shares with the ports and the read trackers (17,941 cells), the channels
(13,291), and the write movers with their shared select from the port buffers (12,089). The request maps have 9,770
cells for 1,680 registers, about six per register, for the match against eight regions and the stripe arithmetic of
two lanes each. The fabric ports, mostly buffer flops, have 6,460. In the layout, timing repair adds 26,459 cells,
16.9% of the placed instances, the largest single item, and the hold buffers come to 7,770 against the 1,200 of the
estimate, whose basis the next paragraph gives.

The merge is far larger than its function needs on its face. It assembles two 128-bit halves into one beat per cycle
for each port, yet it holds six times its planned registers, and 4,096 of them copy low halves that the reorder
banks already hold, four for each of the eight lanes, while a port lands at most one beat a cycle, from the lane
that holds its output token. With the logic it shares with the ports and the read trackers it has 6,590 registers
and 17,941 logic cells in synthesis and 4,100.9 um\ :sup:`2` of cells routed. It is a candidate for area recovery
after release, with fewer or shared read-ahead entries weighed in the cycle model against the 1.000 read beats per
cycle and the return latency of 9.9 of 11 cycles that rest on it. The design is not changed for it.

The hold buffers come from the SRAM model, which has typical timing only and asks for 50 ps of hold on each
input. Each macro has 144 inputs besides its clocks, and the eight macros need about 1,150 delay cells. These
figures, the read time above and the 3 mW per macro all rest on the typical-only model and are estimates.

Macro placement
---------------

The eight SRAMs stand in a row across the middle band, one pair above each channel's pin group, with the bank logic
between the two macros. The reorder SRAMs carry both fast clocks, and this spot serves the ``mclk`` write side
below and the ``fclk`` merge above at once. The macro's 210 signal pins lie on M4 along one long edge, with the
read data at one end and the write mask, enables and both clocks at the other. We place the west macro of each pair
S and the east one FS. The pins then face each other, with the read data at the north end towards the merge, and the
write data, mask, write address and both clock pins at the south end towards the ``mclk`` side. Only the read
address, read enable and read clock run against the data flow. In N or FN orientation about 1,100 nets would cross
in the channel between the pair, and one clock would run the macro's full length.

The fabric logic fills the north band, the channel FIFOs and port registers fill the south band, and the station
and both OCCs sit on the west side next to their pins. The macros get halos with room for their hold buffers.

Clock insertion delay
---------------------

The clock pins were first planned at the middle of the west edge. The farthest ``fclk`` sink is about 233 + 58 =
290 um away, and repeated clock wire at SS costs 0.4 to 0.8 ps per um, which is 116 to 232 ps of wire. With about
175 ps for the OCC's gate and mux and the buffer levels, insertion comes to 290 to 410 ps against the limit of 350
ps. On the measured core of 310 by 151 um the farthest sink lies about 390 um from the clock pins, which makes the
risk larger.

Three things bring ``fclk`` within the limit on the routed layout (``runs/gate_clones.rst``):

- ``fclk`` and its OCC sit level with the middle of the fabric band (y = 125.7 um), and ``mclk`` and its OCC level
  with the middle of the channel band (y = 33.6 um). ``rclk`` and ``tclk`` stay at the middle of the edge. Each OCC
  is placed next to its own pin after global placement, since the placer would otherwise keep it beside ``tclk``.
- A clock gate whose registers spread over more than 30 um is cloned after placement, one clone at the centre of
  each cluster of its registers, all with the gate's clock, enable and test pins. A write buffer slot gate of 288
  registers then reaches its registers directly from about sixteen clones, where one gate at the SRAM row needed a
  tree of four levels. The tree ahead of the gates carries the distance.
- A leaf that takes an SRAM read clock pin (25 fF, as much as some fifty registers) gets its buffer two sizes up,
  since the pin joins the leaf after the tree is built.

The trees use strong buffers in the fast flavour, with clock wire priced at M5's resistance. The tree builder's
skew bound, which includes its reserve for routing, is 70 ps. A tighter bound made it add levels to balance
``fclk`` more closely, and the insertion delay then rose past the limit.

Power grid
----------

Signals use M1 to M7. The grid has M1 and M2 rails and straps on M8 and M9, fed at points that stand for the
chip's bumps. Each SRAM counts at 3 mW, 24 mW for the eight, and the static drop must stay within 3% on each
rail. The chip's grid drop adds to the block's, and the 3% is the block's share of the chip budget.

The rails run east to west, as M8 does, so only M9 crosses them above M2. Each rail reaches every M9 strap of its
net (1.6 um every 12 um) through a stack of three cuts across. The M8 straps are 0.2 um wide, each centred on a
rail of its own net, on every third rail of each net (1.62 um apart). A strap of that width keeps 0.15 um from
the stack pieces on the rails of the other net beside it, where M8 needs 0.12 um, so no layer has to cross the
rails below it. The router's grid builder stops (PDN-0179) when M8 stands in one grid with rails that nothing
crosses above M2, so the M8 straps form a second grid of the same voltage domain. Where a rail stack ends inside
an M8 strap of its own net, its V8 cut is removed, since the strap's own cuts to the same M9 strap stand within
cut spacing of it. Each SRAM is joined from its M4 pins to M5 straps and from those to the M8 straps above it by
stacks of two by eight cuts at 80 nm, which keep the M6 and M7 shapes within the deck's width rules. The supply
pins are 16 um pads on M9, one every 40 um for each net, the two nets staggered by 20 um.

A rail takes current only at the stacks under its net's M9 straps, so a row that stops at an SRAM halo or at the
core edge feeds the cells past its last stack from one side. Wherever the last stack of a net lies more than 4 um
from a row end, the grid adds a short strap of that net near the end, over the same rows, with the stacks of a
regular strap copied under it. Such a strap keeps 1 um from every other strap, as M9 needs beside a 1.6 um strap,
and carries no bump pin.

Verification
============

A Python reference model covers the mapping, the split into fragments, per-ID order, the page state of a migration
and the refusal rules.

Protocol models
---------------

The ordering and replay rules of the issue loop and the migration were model-checked in Murphi before their RTL was
written. The document *Protocol and reference models* describes both in full. The issue model works cycle by cycle
with one crossbar decision per step. It has both ports' queue heads and the copy engine, two channels with their
command lists, fabric rings of three entries and a one-chunk copy ring, read trackers of two entries, write buffers
of two bursts, the write-grant rule, store-and-forward and the hold of the page under copy. It checks that bank
entries are never over-allocated, that all channels see one grant order, that a long read is passed at most once,
and that nothing deadlocks. The migration model works at the level of messages, with one region of two pages, a DMA
master whose write data come from a read of the region, PAGE_DONE and PAGE_RECORDED, and one fabric reset at any
time. It checks that every read returns an allowed value, that the unit's pointer never runs ahead of the station's,
that no state receives a message it does not expect, and that nothing deadlocks. Each model runs in under 3 seconds.

Each fix has a switch, and with the switch off the models give these counterexamples:

.. list-table:: Model counterexamples
   :header-rows: 1
   :widths: 8 52 40

   * - Trace
     - Unfixed design and result
     - Fix that removes it
   * - C1
     - Per-channel arbiters grant the R1 write pair in opposite orders on the two channels, and the two writes to
       the same bytes end as half of each.
     - One decision for all channels.
   * - C2
     - Per-channel arbiters grant the second fragments of two crossed reads first. Both banks fill, the first
       fragments find no space, and the second fragments cannot be merged before them, so no entry frees.
     - All fragments of a request granted together.
   * - C3
     - Without the priority hold, a stream of one-entry reads keeps passing a three-entry read.
     - Priority hold for the fabric read that lacks space.
   * - C4
     - A drain that holds the region waits for the data of a DMA write, and the data wait for a held read.
     - DRAIN holds nothing.
   * - C5
     - A cut-through DMA write granted during the drain blocks the copy write on its channel, while its data wait
       for a read of the page under copy.
     - Store-and-forward from the start of the drain to the end of the migration.
   * - C6
     - The unit releases a page when it sends PAGE_DONE. A write to the page is acknowledged in the new layout, a
       fabric reset drops the message, and the restored unit copies the page again over the write.
     - Release only on PAGE_RECORDED.

The model writer had to decide several points that the architecture left open. They bind the RTL as well:

* The copy engine is a fifth requester in the one rotating priority, which moves to one past the granted
  requester.
* The priority hold works as described in the crossbar section. It blocks only fabric reads that need a bank that
  the holder needs.
* The write-grant rule counts W data in the port buffer as inside the block. A store-and-forward write and a copy
  write therefore always meet it, while a cut-through write without its data blocks all later writes on its
  channel, copy writes included.
* The merge may take a read's first fragment before its second has arrived, but not the second before the first.
  Rings free in reservation order.
* DRAIN waits for the writes that were granted and still had data outstanding when the start reached the region
  unit. Writes granted during DRAIN are store-and-forward and need no wait.
* The station cannot see the end of the drain. After a fabric reset, a running migration at pointer P resumes in
  COPY at P, since the reset has emptied the fabric side and a drain would end at once. A restored pointer equal
  to the page count resumes in DONE, and the unit sends its end message again, which the station ignores as a
  duplicate.
* The unit ignores PAGE_RECORDED and a start while it is being restored. The station ignores a PAGE_DONE for a
  page that it has already recorded.

The models leave out the memory and ring resets and the station's restore from the unit, copy read errors, the
epoch replay (the mapping is taken at grant time), W beats ahead of their AW, AXI IDs, R stalls, four channels,
pages of more than one chunk, and the real sizes. The controller is assumed to meet the interface's requirements.

Testbench
---------

The self-checking testbench is written from the interface document by someone other than the RTL's authors. Its
channel model makes the 110-cycle round trip. Each run is one plusargs entry, and a run may chain routines
separated by commas.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Covers
   * - ``+test=random +seed=1``
     - Random traffic on both ports, all supported burst kinds, narrow beats, bursts across granule boundaries,
       all granules and masks, channel back-pressure.
   * - ``+test=errors``
     - ``DECERR``, each ``SLVERR`` case and ``chN_rerr``, with response counts and per-ID order.
   * - ``+test=collide,forward_read,forward_own_read,forward_block_read``
     - Requests that meet on one address or resource, the split writes of opposite order, one bank filled from
       both ports, starvation, a write whose data wait for a read on the same channel. Then a master that forwards
       a read into an earlier cut-through write while the other port reads the write's address on the same
       channel, while the writing port itself reads it, and while the other port forwards from other bytes of the
       write's 256-byte block, with each port as the writer.
   * - ``+test=migrate,migrate_traffic``
     - A migration under traffic on both ports, with the data checked over the whole region, each refusal
       reason, R stalls during the copy, and DONE. Then a four-page migration while more than 128 write beats of
       other traffic pass on one channel between a page's copy writes there and the page's end.
   * - ``+test=migrate_fault,migrate_pressure,migrate_restart,migrate_resume_held``
     - Copy read errors (retried and FAILED), and each reset during the copy. Then a migration under random
       channel back-pressure in which copy writes on two channels complete in one cycle, starts and resumes
       written 0 to 250 ns after a fabric reset, and a resume from FAILED while the target channel still holds
       the copy write of the last good chunk, with the data checked in the new layout.
   * - ``+test=reset_fabric,restore_fabric_twice,open_fabric_twice``
     - The fabric reset alone in mid-traffic, then an access in the first cycle allowed. Then a second fabric
       reset late in the region unit's restore, during a migration and with five regions enabled and accesses at
       the first cycles that the ports allow.
   * - ``+test=reset_memory``
     - The memory reset alone in mid-traffic, then an access in the first cycle allowed.
   * - ``+test=reset_ring,restore_ring_twice``
     - The ring reset alone in mid-traffic, then an access in the first cycle allowed. Then a second ring reset
       during the station's restore, with and without a migration in COPY, and every register read back.
   * - ``+test=reset_min,restore_ring_late``
     - Each reset alone and all together at 40 ns, from random start states and swept across the cycles of a
       transfer between clocks. Then a ring reset near the end of the region unit's restore during a migration,
       with both allowed outcomes checked for agreement between the station and the region unit.
   * - ``+test=workload``
     - The sustained workload, which prints the two throughput figures and gives the activity for power.
   * - ``+test=latency``
     - The two latency figures and the round trip of an eight-beat read.
   * - ``+test=ring,capture``
     - The register map, pass-through timing and error responses. Then shift and capture, with the models idle,
       the scoreboard off and ``tclk`` held low, so that each shift is empty and a netlist's chains keep their
       state. The W beats that port 0 and channel 0 take around each capture show two pulses in the domain that
       ``test_domain`` selects and none in the other.

Known limitations
=================

* A memory reset loses the writes that the channel controllers had accepted and not yet executed, copy writes
  included. The unit copies only the page at the pointer again, so a page recorded just before the reset can hold
  undefined data in the new layout. Without a write completion signal from the controllers the block cannot tell
  which copy writes were executed.
* The station does not refuse a migration of a region with 2\ :sup:`20` pages or more, or with its limit below
  its base. Software keeps to the supported sizes.
* No zero-delay simulation can show a crossing that samples a multi-bit change half-way. The 8-bit Gray count
  of the reorder banks is covered by its design and by runs that wrap it many times, not by a test that fails on
  the older pointer.
