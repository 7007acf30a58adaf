============================
Julgoldite-ILC design review
============================

The architecture was reviewed before any design work by readers who had only the requirements and the
architecture. Each of them hunted one kind of failure: ordinary operation, limits, errors and mode changes, and the
budgets. They worked concrete cases through the design and reported only faults that they could show. A second
review of the changed architecture found R15 to R20. The protocol models and the work on the specification added
the last two tables. The fixes are part of the specification, and each row names the testbench run or flow check
that covers it.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two eight-beat writes arrive in one cycle, port 0 at offset 0x0C0 and port 1 at 0x1C0 of a region with a
       256 B granule over two channels. Port 0's write covers channel 0 then channel 1, port 1's covers channel 1
       then channel 0. Separate round-robin arbiters per channel pick opposite ports, each channel's write FIFO
       waits for the other port's second fragment, and both W streams hang.
     - high
     - One crossbar decision per cycle for all channels with one rotating priority. All fragments of a request are
       granted together or none. When both ports write one address in one cycle, the later grant wins on all
       channels.
     - ``+test=collide``, this pair in one cycle at both arbitration phases. Issue pipeline model.
   * - R2
     - Both issue loops see 16 free entries in bank 2 in the same cycle and each grants a 256 B read. 32 entries
       are allocated, the writer overwrites the oldest unread fragment, and another read's data return with
       ``OKAY``.
     - high
     - Bank space is checked and reserved inside the single crossbar decision. A port's grant is final only when
       the crossbar takes the whole request.
     - ``+test=collide``, one bank filled to its last fragment from both ports at once. Assertion that a bank's
       allocated count never exceeds its ring.
   * - R3
     - A DMA master sends AW(q), then AR(src) in page p, and forwards the read data into W(q). The cut-through
       write is granted to channel j, then page p comes under copy and AR(src) is held. The next copy chunk write
       waits behind W(q) in channel j's write order and the pointer stops. A drain that held the region would form
       the same loop with a write granted before the start.
     - high
     - DRAIN holds nothing and waits only for the writes granted before the start. From the start of the drain to
       the end of the migration, fabric writes are store-and-forward through the port write buffer.
     - ``+test=migrate``, with a DMA master whose W data depend on a read of the page under copy. Migration model.
   * - R4
     - Port 0 holds 112 entries of bank 0 with ``RREADY`` low. A copy chunk takes the other 16, but in-order
       freeing cannot pass the unread fabric entries. The next chunk finds no space and the held page blocks its
       port for good.
     - medium
     - Each bank has a separate 16-entry copy ring with its own pointers, chosen by a ring tag in each read
       command.
     - ``+test=migrate``, ``RREADY`` held low on both ports during a migration, which must finish.
   * - R5
     - One port reads sequential aligned 256 B bursts over four channels with rotating IDs. A cut-through lane is
       limited by the rate at which its bank fills, lifetimes grow past 110 cycles, and 16 entries give only 1.02
       to 1.08 beats per cycle with no margin for lane bubbles.
     - medium
     - The round trip is defined as a tracker entry's life for an eight-beat read, and the channel model is set by
       it. The merge prefers complete fragments. If the workload run misses, ``OUTSTANDING_READS`` rises within
       12 to 20 or a lane is added.
     - ``+test=workload``, read rate at the chosen size and at 12.
   * - R6
     - Four IDs write 4 KB-aligned buffers in step over a 256 B granule, so 32 W beats in a row go to one channel,
       which drains 0.474 beats per cycle. The channel write FIFO fills and the port falls to about 0.55 beats per
       cycle.
     - medium
     - No fix, because the buffering would cost about 14,000 flops. The specification states the condition for
       the full write rate and the rate of runs to one channel.
     - ``+test=workload``, write rate and a figure for the four-ID pattern.
   * - R7
     - A fabric reset comes after channel 1 has taken a 16-beat write command and only 6 of its data beats. If
       the write FIFO is flushed, the next write to channel 1 supplies beats 7 to 10 of the old command, and all
       later writes on channel 1 land six beats out of step. Acknowledged data in the FIFO are lost as well.
     - high
     - After a fabric reset alone the memory side finishes each command that is queued or sent, and pads missing
       beats with ``wmask`` 0 and ``wlast`` on the last. The FIFOs are emptied, not cleared, and the fabric ports
       stay not ready until the memory side reports them empty.
     - ``+test=reset_fabric``, the reset after 6 of 16 data beats, then traffic to the same channel.
   * - R8
     - ``rst_memory_n`` pulses while port 0 has a read granted on channel 2. The beats never come, the tracker
       entry waits forever, and once all 16 entries wait the port takes no AR. If the controller is not reset,
       beats arrive after the owed count was cleared and are returned as another read's data.
     - high
     - The controllers share ``rst_memory_n``. A memory reset alone ends owed reads with ``SLVERR`` beats and
       pending writes with ``SLVERR``, and holds AR and AW ready low until ``mclk`` leaves reset. Acknowledged
       posted writes may be lost, as the interface states.
     - ``+test=reset_memory``, each outstanding read answered with its ``AxLEN`` + 1 beats, then an access in the
       first cycle allowed.
   * - R9
     - A fabric reset with the copy pointer at page 9 clears the migration state in the region unit. The station
       still holds the old layout and shows the migration running. A read of page 3, which was copied and has
       since been written in the new layout, returns stale data, and later starts are all refused.
     - high
     - The station keeps the migration state and pointer, advanced a page at a time. After a fabric reset the
       region unit reloads from the station and copies the pointer's page again. After a ring reset the station
       reloads from the region unit.
     - ``+test=migrate_fault``, ``rst_fabric_n`` and ``rst_ring_n`` during COPY with the data checked over the
       whole region.
   * - R10
     - One port reads aligned 256 B bursts to random channels under eight IDs. With two merge lanes per port the
       two eligible heads often share a bank, which serves one lane per cycle, and a cycle model gave 0.90 beats
       per cycle at both 16 and 20 tracker entries.
     - high
     - One assembly lane per bank for each port, four per port, for about 1,000 more flops.
     - ``+test=workload``, random channel order.
   * - R11
     - One port writes aligned 256 B bursts, each to a random channel. With an eight-beat write FIFO per channel
       the W stream stops whenever the next burst meets a full channel, and a cycle model gave 0.77 beats per
       cycle (0.64 with a 512 B granule).
     - high
     - A 16-beat write buffer per port, shared by the four channels, each of which drains its beats in grant
       order, and a four-beat channel write FIFO across to ``mclk``. The buffer also holds the bursts of
       store-and-forward writes.
     - ``+test=workload``, random and rotating channel order.
   * - R12
     - In N or FN orientation the macro's read data pins sit at the south end and its write mask, write address
       and clock pins at the north end. About 1,100 nets cross in the channels between the pairs, and one clock
       always runs the macro's full length.
     - medium
     - The west macro of each pair is placed S and the east one FS, so the pins face each other with the read
       data at the north end and the write side and both clocks at the south end.
     - Floorplan check in CI (macro orientation). Congestion map of the first placement.
   * - R13
     - The first core estimate of 215 by 107 um is 57.6% utilized by its own area figure, not 56%, and it leaves
       out about 1,200 hold buffers that the 50 ps hold time of the typical-only SRAM model needs on the macro
       inputs.
     - low
     - Area recounted with the later fixes and the hold buffers, about 233 by 117 um. The core is derived again
       from the first synthesis.
     - Floorplan check in CI (utilization within one point of 56%). Hold buffer count in the first placement
       record.
   * - R14
     - With one in-order queue for AR and AW, a read waiting for a free tracker entry also stalls the writes
       behind it, and the write rate falls whenever reads are bound by the tracker.
     - medium
     - Separate in-order read and write queues per port. The crossbar chooses among the four queue heads and the
       copy engine.
     - ``+test=workload``, both directions at once.

One risk was found without a failing case. The farthest ``fclk`` sink lies about 290 um from the west clock pin,
and clock wire at SS costs 0.4 to 0.8 ps per um, so insertion may reach 290 to 410 ps against the limit of
350 ps. The first clock tree run reports insertion and skew per clock before the rest of the flow is tuned.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R15
     - The write pointer of a 112-entry ring in Gray code counts 0 to 223 and changes several bits at the wrap
       (223 to 0 is 10110000 to 00000000). A synchronizer that samples it half-way decodes 32 written entries,
       and the merge reads entries that hold no data yet.
     - high
     - A free-running 8-bit Gray count of the beats written crosses to ``fclk``. Each side keeps its SRAM address
       modulo 112. Occupancy never exceeds 112, so the count is unambiguous.
     - The reorder bank design, and ``+test=random`` and ``+test=workload``, which wrap the count many times. No
       zero-delay simulation can show the original fault.
   * - R16
     - A write to page 0 of a region is mapped under the old layout and waits in its queue while a migration
       starts and page 0 is copied. It is granted afterwards with the old mapping, and the new layout never
       sees it. A request mapped before the end of a migration keeps a stale mapping in the same way.
     - high
     - Each layout change (descriptor write, migration start, recorded page, end, failure) bumps an epoch. A
       request mapped under an older epoch is mapped again before it can be granted.
     - ``+test=migrate``, a request accepted just before the start and one held on the last page at the end.
   * - R17
     - Outside a migration, a cut-through write W1 is granted to channel j before its data arrive, and the master
       sends that data only after a read R returns. R is queued on channel j behind a second write, whose data
       wait behind W1 in the channel's write order. Nothing moves.
     - high
     - A write is granted to a channel only when every earlier write granted there has all its W beats inside
       the block. The channel controller must keep accepting and executing reads past a write that waits for
       its data, as the interface states.
     - ``+test=collide``, a write whose data wait for a read on the same channel.
   * - R18
     - The unit releases page P and moves its pointer before the station has recorded P + 1. A write to page P
       is acknowledged in the new layout, then a fabric reset restores the pointer P from the station and the
       page is copied again from the old layout over the acknowledged write.
     - high
     - The unit sends PAGE_DONE, the station records P + 1 and answers PAGE_RECORDED, and only then does the
       unit move the pointer and release page P.
     - ``+test=migrate_fault``, a fabric reset while the last copy beats of a page sit in a stalled channel.
   * - R19
     - A copy read that returned ``chN_rerr`` is written to the new layout as good data. A memory reset turns the
       copy fragments in flight into ``SLVERR`` dummy data, which are written as well.
     - high
     - A chunk whose read failed is never written. It is read once more, and a second failure stops the migration
       in FAILED at that page, with lower pages in the new layout, that page and the ones above in the old
       layout, held requests released and the status reporting it. A memory reset during COPY copies the page
       again from its first chunk.
     - ``+test=migrate_fault``, one and two failed reads of a chunk, and ``rst_memory_n`` during COPY.
   * - R20
     - Port 0 sends a stream of two-beat reads to a one-channel region while port 1 waits with an eight-beat read
       to the same channel. Each freed pair of bank entries goes to the next short read, and the 16 entries that
       the long read needs are never free at once.
     - medium
     - When the fabric read that has the priority lacks bank space, it keeps the priority, and no other fabric
       read may reserve entries in the banks that it needs until it is granted.
     - ``+test=collide``, the long read completes within a stated bound.

Protocol models
===============

The Murphi models of the issue pipeline and of the migration messages were run with each fix switched off. Every
counterexample below matches a finding above or extends one, and each became a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Per-channel arbiters grant the R1 write pair in opposite orders on the two channels. The two writes to the
       same bytes end as half of each, and with a full write buffer the W streams hang.
     - high
     - One crossbar decision for all channels (R1).
     - ``+test=collide``, the R1 pair in one cycle at both phases, with the result checked as one whole write on
       both channels.
   * - M2
     - Two reads cross like the R1 pair. Per-channel arbiters grant both second fragments first and fill both
       banks, the first fragments find no space, and the second fragments cannot be merged before their first
       ones, so no entry ever frees.
     - high
     - All fragments of a request are granted together or none, with their bank space checked in the same
       decision (R1, R2).
     - ``+test=collide``, both ports reading at the R1 offsets with the banks filled to the last fragment.
   * - M3
     - Without the priority hold, a stream of one-entry reads passes a three-entry read again and again.
     - medium
     - Priority hold (R20). With it the long read is passed at most once.
     - ``+test=collide``, short-read stream against an eight-beat read in a one-channel region.
   * - M4
     - A drain that holds the region waits for the data of a DMA write granted before the start, and the data
       wait for a held read of the region.
     - high
     - DRAIN holds nothing (R3).
     - ``+test=migrate``, the start landing between the DMA write's grant and its read data.
   * - M5
     - A cut-through DMA write granted during the drain blocks the copy write on its channel, while its data wait
       for a read of the page under copy.
     - high
     - Store-and-forward from the start of the drain to the end of the migration (R3).
     - ``+test=migrate``, a DMA whose destination shares the copy's new channel and whose source is the page
       under copy.
   * - M6
     - The unit releases a page when it sends PAGE_DONE. A write to the page is acknowledged in the new layout, a
       fabric reset drops the message, and the restored unit copies the page again over the write.
     - high
     - Release only on PAGE_RECORDED (R18).
     - ``+test=migrate_fault``, a fabric reset right after a page's last copy write, with a write to that page
       acknowledged after it.

Points found with the specification
===================================

These cases came up while the specification was written, and the specification states how each was settled.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - A page's copy writes are presented on the channel port, the station records the next pointer, and then a
       memory reset clears the controller before it has executed them. Only the page at the pointer is copied
       again, so the page before it keeps whatever its new-layout location held.
     - medium
     - None. Without a write completion signal from the controller the block cannot tell which copy writes were
       executed. A memory reset already loses accepted writes that the controller had not executed, and the
       interface states that copy writes are lost in the same way.
     - Not covered.
   * - O2
     - A migration in FAILED is resumed by a new start for the same region. If the resume went straight to COPY, a
       cut-through write granted while the migration stood still could block a copy write on its channel while
       its data wait for a read of the held page, as in R3.
     - high
     - A resume passes through DRAIN like a new start, with store-and-forward from the resume on, and then copies
       from the recorded pointer.
     - Not covered by a directed case. The models leave out copy read errors. ``migrate_restart`` resumes FAILED
       migrations after a fabric reset, but with no cut-through write against the resumed copy.
   * - O3
     - A start for a region whose limit lies below its base, or which holds 2\ :sup:`20` pages or more, is not
       refused, and the 20-bit pointer cannot walk it.
     - low
     - None in hardware. Software starts migrations only for supported sizes, as the interface states.
     - Not covered.
   * - O4
     - A fabric reset starts while the station is still being restored after a ring reset. The station holds only
       part of the unit's dump when the unit asks to be restored from it.
     - low
     - A station that is still waiting for the dump answers a restore request with the defaults, so the case
       ends as both resets together, with all regions disabled and no migration.
     - Not covered by a directed case.

Points found in the RTL
=======================

These faults were found in the RTL and constraints of the first layouts, each with a legal input. Each testbench
case below failed on that RTL and passes on the present one.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A migration start written just after a fabric reset reaches the station during its restore. The restore
       carries the start and the station then sends it again, so the unit restarts its copy and takes the data
       of the abandoned run's owed read as chunk 0.
     - high
     - The restore's migration message consumes the pending start. The copy engine drops the beats of a read owed
       by an abandoned run.
     - ``migrate_restart``
   * - D2
     - Port 0 writes A cut-through and holds W until its read of B returns. Port 1's read of A is presented on
       the channel before port 0's read of B, and the controller holds it behind the write.
     - high
     - The crossbar's read rule: no read of either port whose bytes overlap those of the incomplete write on its
       channel.
     - ``forward_read``
   * - D3
     - More than 128 write beats of other traffic pass on a channel before the page ends, or copy writes on two
       channels complete in one cycle. The page never ends and its held requests stop their queues.
     - high
     - Each channel's target is cleared once reached, and every completed copy write is counted.
     - ``migrate_traffic``, ``migrate_pressure``
   * - D4
     - A second fabric reset late in the unit's restore. The unit takes the rest of the earlier restore with
       its descriptors at 0, copies from address 0, and opens the ports with regions missing.
     - high
     - The unit drops station messages until its own restore request is delivered, and copies only once
       restored.
     - ``restore_fabric_twice``, ``open_fabric_twice``
   * - D5
     - A ring reset near the end of the unit's restore. The station returns to the defaults while the unit copies
       on under cleared descriptors.
     - high
     - As D4.
     - ``restore_ring_late``
   * - D6
     - A second ring reset during the station's restore. The first dump message carries a stale item, so region
       0, or the whole dump, is lost.
     - high
     - No launch in the cycle in which an item index is set back, on both sides.
     - ``restore_ring_twice``
   * - D7
     - In capture no mode timed the fall of ``scan_en`` to the scan flops and clock gates before the first
       pulse.
     - medium
     - The capture constraints bound every path from ``scan_en`` to two ``fclk`` periods.
     - Sign-off timing in capture
   * - D8
     - Port 1 writes A cut-through and holds W until port 0's read of B returns. Port 1's own read of A is
       presented on the channel before port 0's read of B, and the controller holds it behind the write.
     - high
     - The read rule holds the reads of both ports, those of the writing port included.
     - ``forward_own_read``
   * - D9
     - Port 0 writes one beat cut-through and holds W until port 1's read of other bytes of the same 256-byte
       block returns. The crossbar holds that read because it compared whole blocks.
     - high
     - The read rule compares the read's channel bytes with those of the write.
     - ``forward_block_read``
   * - D10
     - A copy stops in FAILED while the target channel holds ``wready`` low on the copy write of the last good
       chunk. The resumed run counts that write as its own, and the page is recorded one chunk short.
     - high
     - Copy writes still owed when a run starts are not counted for that run.
     - ``migrate_resume_held``
