Protocol and reference models
=============================

The issue loop and the migration carry most of the block's ordering and replay rules, so we checked both in
Murphi before their RTL was written. Two small models explore every interleaving at the smallest size at which
requests collide. ``issue.m`` follows the issue loop and the request crossbar cycle by cycle, and
``migration.m`` follows the messages between the fabric ports, the channels, the copy engine, the region unit
and the ring station. A Python reference model covers the arithmetic (mapping, splitting, response order, page
state and the station's refusals) and writes the mapping vectors that the testbench reads.

Running them
------------

``make -C model/murphi`` (the top-level ``make model`` calls it) builds each model with rumur
(``--threads 4 --deadlock-detection stuck``), compiles the generated checker with ``cc -O2 -mcx16`` and runs
it. Every model also runs with each of its fixes switched off. A switch is a constant at the top of the model
(``FIX_ONE_DECISION``, ``FIX_PRIORITY_HOLD``, ``FIX_STORE_AND_FORWARD``, ``FIX_RECORD_BEFORE_RELEASE``), and the
Makefile writes each unfixed copy with sed. It installs rumur with apt-get where it is missing. The target fails unless every fixed model reports no error and every
unfixed one reports its own counterexample. Each checker is stopped after five minutes. Outputs and traces
are written to ``build/models/``. The models are not run in CI.

The reference model's tests run with ``python3 -m pytest model``.

Issue model
-----------

One rule of ``issue.m`` is one crossbar decision. Between two decisions any number of environment events may
happen: W data reach a port buffer, write data move into a channel write FIFO, a channel executes a command, the
merge reads a fragment and a ring frees its oldest fragment. The decision sees the requesters in one rotating
priority (port 0 read, port 0 write, port 1 read, port 1 write, copy engine), grants at most one request per
cycle, and grants all of its fragments in that cycle or none. In the same decision it checks bank space, command
list room, a read tracker entry and the write-grant rule for every fragment. A held request blocks its own queue.
From the start of the drain to the end of the migration, fabric writes are store-and-forward, requests to the
page under copy are held, and the copy read waits while a write to that page is in flight.

The model is scaled down as follows.

.. list-table:: Issue model sizes
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Design
     - Model
   * - Channels
     - 4
     - 2
   * - Fabric ring per bank
     - 112 entries
     - 3 entries
   * - Copy ring per bank
     - 16 entries
     - one chunk
   * - Read tracker per port
     - 16 entries
     - 2 entries
   * - Port write buffer
     - 16 beats
     - 2 bursts
   * - Command FIFO and controller queue per channel
     - 4 entries and the controller's own
     - 3 commands together

Three start states give the traffic, and each is explored from every position of the priority pointer:

* ``CROSSED_SPLITS`` has the pair of review case R1 as writes and as reads. Port 0 starts at offset 0x0C0 and
  port 1 at 0x1C0 of a 256 B granule over two channels, so port 0's request has fragments of 1 and 3 entries on
  channels 0 and 1, and port 1's has them on channels 1 and 0. A second write on port 0 follows.
* ``SHORT_READ_STREAM`` has a one-channel region in which port 1 keeps two one-entry reads in flight without end,
  while a three-entry read arrives on port 0 at any time.
* ``WRITE_DATA_FROM_READ`` has a cut-through write on port 0 whose W data come from port 0's read on the same
  channel, a write and a read on port 1, and a migration that may start at any point.

The model checks that the entries of a bank are never over-allocated and that each ring entry belongs to exactly
one granted read fragment, that any two requests sharing two channels are granted in the same order on both, that
the long read is passed by at most one short read, that no data reach a read or the copy engine unless they are
owed, and that no state is stuck before all requests have finished.

Migration model
---------------

``migration.m`` has one region of two pages, each copied as one chunk. The old layout lies on channel 0 and the
new one on channel 1, and an address Q outside the region lies on channel 1 too, so the copy writes share a
channel with it. Port 0 is a DMA master that sends AW(Q), then AR of address A0 in page 0, and writes the read
data to Q. Port 1 writes A1 and A0 and reads each of them after its B. Each channel keeps its commands in order,
executes commands to one address in that order, returns read data in read order and takes write data in write
command order.

The region unit runs DRAIN, COPY and DONE, holds the page at the pointer, makes fabric writes store-and-forward
and sends PAGE_DONE to the station once the page's copy write has left the write FIFO. The station records the
next pointer and answers PAGE_RECORDED. Both directions are single-message handshakes. One fabric reset can
happen at any time, and half of the start states allow none, so that a reset never hides a deadlock. At the reset
the memory side finishes every command (a write without its data changes nothing), the ports drop every
transfer that is not complete, and a message in the unit's handshake is either delivered or lost. The unit then
asks the station for its state, resumes the copy at the station's pointer, and port 0 reads A0 and A1 again.

The model checks that every read returns the value of the last acknowledged write or of a write in flight with
it, that at the end each page holds an allowed value in the new layout and Q holds the DMA's value, that the
unit's pointer never runs ahead of the station's, that no state receives a message it does not expect, and that
no state is stuck before the traffic and the migration have finished.

Choices made for the models
---------------------------

The architecture left the following points open. The models settle them, and the RTL follows them.

* The copy engine is the fifth requester in the one rotating priority. After a grant the pointer moves to one
  past the granted requester.
* The priority holder is the first requester from the pointer on that has a request waiting. When it is a fabric
  read that lacks bank space, the pointer stays on it and no other fabric read may reserve entries in a bank that
  it needs. Writes and the copy engine are still granted. The model shows the long read passed at most once (a
  bound of zero fails).
* The write-grant rule counts W data in the port buffer as buffered. A store-and-forward write and a copy write
  therefore always meet it, while a cut-through write without its data blocks every later write on its channel,
  copy writes included.
* The merge may take a read's first fragment before its second has arrived, but never the second before the
  first. Rings free in reservation order.
* DRAIN waits for the writes that were granted and still had data outstanding when the start reached the region
  unit. Writes granted during DRAIN are store-and-forward and need no wait.
* The station does not tell DRAIN from COPY. After a fabric reset, a running migration at pointer P resumes in
  COPY at P, because the reset has emptied the fabric side and a drain would end at once. A pointer equal to the
  page count resumes in DONE, and the unit sends its end message again, which the station ignores.
* The unit ignores PAGE_RECORDED and a start while it is being restored. The station ignores PAGE_DONE for a page
  that it has already recorded. Any other unexpected message is an error.
* A request is mapped when it is granted. The epoch replay of the RTL must give the same result.

Results
-------

The runs below were made with rumur v2025.02.02 on four threads.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 22 26 30 11 11

   * - Run
     - Switch off
     - Result
     - States
     - Time
   * - ``issue``
     - none
     - no error
     - 38,672
     - 0.4 s
   * - ``issue_r1``
     - ``FIX_ONE_DECISION``
     - C1, opposite grant orders
     - 380
     - < 0.1 s
   * - ``issue_hold``
     - ``FIX_PRIORITY_HOLD``
     - C3, starvation bound broken
     - 167
     - < 0.1 s
   * - ``migration``
     - none
     - no error
     - 576,542
     - 2.6 s
   * - ``migration_r3``
     - ``FIX_STORE_AND_FORWARD``
     - C4, deadlock
     - 1,980
     - < 0.1 s
   * - ``migration_record``
     - ``FIX_RECORD_BEFORE_RELEASE``
     - C6, stale read after a fabric reset
     - 437,747
     - 2.0 s

Every cover statement of the fixed models is reached (for example a DMA read held on the page under copy, an
old-layout write delaying a copy read, and a fabric reset while a page is being copied). State counts of the
unfixed runs vary a little between runs, because the checker stops at the first error that any thread finds.
Compiling the six checkers takes about 30 s.

Counterexamples
---------------

C2 and C5 come from the same switches with one more change made by hand (the order check removed, or the drain
made not to hold), to show the second form of each fault. Each counterexample is also a testbench case.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 6 64 30

   * - Trace
     - Unfixed design and what happens
     - Testbench run
   * - C1
     - Per-channel arbiters: channel 0 grants port 0's write first while channel 1 grants port 1's. The two
       writes to the same bytes end as half of each, and with a full write buffer both W streams stop.
     - ``+test=collide``, the R1 pair in one cycle at both arbitration phases
   * - C2
     - Per-channel arbiters grant the second fragments of the crossed reads first (3 entries each), so both banks
       are full. The first fragments find no space, and the second ones cannot be merged before them, so no
       entry is ever freed.
     - ``+test=collide``, both ports reading the R1 offsets with the banks filled to the last fragment
   * - C3
     - Without the priority hold, each freed entry goes to the next short read, the bank never empties and the
       three-entry read is passed again and again.
     - ``+test=collide``, short reads against an eight-beat read in a one-channel region
   * - C4
     - The DMA's AW(Q) is granted cut-through and its AR(A0) accepted. The migration starts, the drain holds the
       region, so the read waits, and the drain waits for W(Q), whose data need that read.
     - ``+test=migrate``, DMA whose W data depend on a read of the region
   * - C5
     - Writes stay cut-through. AW(Q) is granted during the drain, the copy write of page 0 on the same channel
       may not pass it, AR(A0) is held because page 0 is under copy, and W(Q) waits for that read.
     - ``+test=migrate``, the DMA's destination on the copy's new channel
   * - C6
     - The unit releases page 1 as it sends PAGE_DONE(1). A write to A1 is acknowledged in the new layout, a
       fabric reset loses the message, the station still holds pointer 1, and the restored unit copies page 1
       again from the old layout over the write. A read of A1 after the reset returns the old value.
     - ``+test=migrate_fault``, fabric reset right after a page's last copy write

What the models leave out
-------------------------

The models leave out the memory reset, the ring reset and the station's restore from the unit, copy read errors
and FAILED, the epoch replay, W beats ahead of their AW, AXI IDs (each read is its own ID), R stalls (every R beat
is taken in the end), the two-to-one join of the copy engine with port 1, pages of more than one chunk, four
channels and the real sizes. Review case R2 (two issue loops spending the same bank space) has no switch,
because the model has one decision by construction, but the over-allocation check catches a decision that grants
without space (we saw it fail with the space check removed). The controller is assumed to let reads pass a
write that waits for data and to keep the order of commands to one address, as the interface requires.

Reference model
---------------

``model/reference.py`` holds the rules that the testbench and the RTL share:

* ``decode`` answers one request with its response (``DECERR`` before ``SLVERR``), the region and its fragments,
  using ``match_region``, ``supported``, ``channel_address`` and ``split``. A one-channel region keeps a
  straddling burst as one fragment.
* ``OrderChecker`` takes a port's AR, AW, R and B events and raises ``OrderError`` when R beats of one ID leave
  AR order, RLAST is early or missing, or B leaves AW order.
* ``page_layout`` and ``migration_layout`` give the layout that serves a page for a migration state and pointer,
  or none while the page is held.
* ``start_refusal`` and ``Station`` give the reason code of a refused start and the station's error responses.

``model/make_vectors.py`` writes ``tests/cases/map_vectors.hex`` from a fixed seed. It holds 2,599 vectors: the
three R1 addresses, and for every granule and every legal mask two placements (one with the channel base near
2\ :sup:`22` so that channel addresses wrap), every burst length at a granule start, across a granule boundary
and at a random start, and narrow single beats at unaligned addresses. Each line is one 256-bit word in hex.
Lines starting with ``//`` are comments.

.. list-table:: Vector word
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [255:253]
     - granule
     - Granule code
   * - [252:249]
     - mask
     - Channel mask
   * - [248:227]
     - channel_base
     - Channel base page
   * - [226:199]
     - base_page
     - Region base page
   * - [198:159]
     - addr
     - Fabric address as sent, not aligned
   * - [158:151]
     - AxLEN
     - Burst length minus one, with AxSIZE 5 (narrow singles have AxLEN 0)
   * - [150:149]
     - fragments
     - 1 or 2
   * - [148:147], [146:113], [112:108]
     - f0 channel, address, beats
     - First fragment: channel, channel byte address, channel beats (2 to 16)
   * - [107:106], [105:72], [71:67]
     - f1 channel, address, beats
     - Second fragment, zero when there is one
   * - [66:0]
     - zero
     -

The tests in ``model/test_reference.py`` check the mapping beat by beat against a second, written-out form of
the rule for every granule and mask, and check the vector file against the script, so a stale file fails. Both
kinds of test were seen to fail on a mapping with the channel order reversed and on a vector file with one
changed digit.
