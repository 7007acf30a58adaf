Testbench on the RTL
====================

The sign-off command's bench and mutant checks ran in a clean clone of commit 1cb1cb9 through ``.ci/run``
(``--only lock,design,bench,mutants``). All twelve runs ended in BENCH PASS in Verilator, 33 s together for the
build and the runs.

==========================================  ===============  =============
Figure                                      Measured         Limit
==========================================  ===============  =============
read beats per cycle (workload)             1.000            at least 0.98
write beats per cycle (workload)            1.000            at least 0.98
request latency, fclk cycles                10.2             at most 12
return latency, fclk cycles                 9.9              at most 11
eight-beat read round trip, fclk cycles     110.0            set by the channel model's latency (72 mclk)
reads to random channels (R10)              0.955            reported
writes to random channels (R11)             0.857            reported
four IDs writing in step (R6)               0.743            reported
reads and writes at once (R14)              1.000 and 1.000  reported
reads with 12 outstanding                   0.810            reported
==========================================  ===============  =============

The last figure comes from the fabric master holding itself to 12 reads in flight, since the bench cannot change
``OUTSTANDING_READS``. It lies below the plan's estimate of 96 of 110 beats (0.87) and is why the parameter stays
at 16: 12 would come nearer the planned size but misses the read rate.

The mutant check of that first run caught 22 of 30 in the whole draw (73%, bar 85%)::

  FAIL  mutants      1 of 2 items passed, 346 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)

Better tests followed (commits 6ba29d6 to a1f5fbf): B is checked against the last W beat, long error writes run
the discard count past 4096, both write trackers fill behind a held BREADY, a migration moves onto channels 0 and 3
while channel 0 takes few write beats, and a second bench of the same top (``tests/ilc_test_mode_tb.sv``) shifts and
captures and counts the two beats that the selected domain takes in each capture. The last of these tests found
the station restoring half of a dump when a fabric reset cut into its restore after a ring reset, which 134bc1d
fixed. At 134bc1d (``signoff run --only lock,design,bench,mutants -j 8``) the whole draw gives 27 of 30 (90%,
86.7% by the design's own bench alone) and the control draw 18 of 20 (90%).

The whole sign-off run on the layout of 21415d0 (``make signoff`` from a clean checkout) gives the same figures,
and its control draw leaves ``ilc_request_map.sv:305`` and
``ilc_read_tracker.sv:266``. The first is a map stage that loads its write page in every cycle. When the write
stages of port 0 stand full behind a held write, the write in the map stage takes the page of the write behind it,
and the write tracker then waits for the wrong page. The migrate run now ends with a test of the rule that the copy
reads of a page wait for the old-layout writes to it. Channel 0 takes no write data, and four writes reach port 0
before any of their data (store-and-forward during the migration): one beat to page 2, one beat to page 2, seven
beats to page 1 on channel 0, and one beat to page 2. No copy read of page 1 may appear while the page 1 write is
unanswered. After 1,000 cycles with the pointer at 1, channel 0 takes data again and the migration must end in DONE
with the region's data intact. The mutant presents the copy reads of page 1 at once. With this test added to 21415d0
(``signoff run --only lock,design,bench,coverage,mutants -j 4``) the whole draw gives 27 of 30 (90%, 86.7% by the
design's own bench alone) and the control draw 19 of 20 (95%). Four survivors remain, and no port test that keeps
to the specification can catch them:

* ``ilc_issue.sv:155``, bit 0 of a fragment count stuck at 0 where the count is compared with 2. The count is only
  ever 0, 1 or 2, and 0 and 1 both still differ from 2, so the mutant is equivalent (the proof timed out).
* ``ilc_reset_sync.sv:12``, the fabric domain leaving reset one ``fclk`` cycle earlier. The second stage is still
  cleared at once when the reset is asserted, so nothing changes during a reset. Afterwards the ports open once the
  memory side is empty and the region unit is restored, for which the specification gives only an upper bound, and
  the other domains see the pin through their own synchronizers, whose phase to ``fclk`` is free anyway.
* ``ilc_read_tracker.sv:169``, a completeness flag taken 16 ring entries too far on, which comes later or, in a
  nearly full ring, early. The flag only chooses which waiting fragment a lane takes first, and the lane reads each
  entry only once it is written. The waiting fragments belong to the oldest reads of different IDs, so only the
  order between IDs changes, which the interface leaves free.
* ``ilc_read_tracker.sv:266``, port 0's lane for channel 2 keeping its rotation start through a fabric reset
  instead of starting again at entry 0. The start also only chooses among waiting fragments of different IDs. With
  one read at a time there is only one to choose, so neither the order within an ID nor the latency figures move.

At a release only the design's own bench counts. In the release runs of 1.0 and 1.1 (``release.rst``,
``release_1_1.rst``) the whole draw then caught 26 of 30 (86.7%, bar 85%) and the control draw 19 of 20. The
fifth survivor there, ``ilc_occ.sv:32``, keeps the fabric OCC's pulse enable at 1 outside capture. Only the
capture run of the second bench (``tests/ilc_test_mode_tb.sv``) caught it, since the main bench ran with
``test_mode`` low throughout.

Coverage at ae4a88b over all runs of both benches: 100% of lines (1,836) and 99.6% of branches (751 of 754). The
three open branches are an unreachable arm in the issue stage and two arms of the station that guard against late
or repeated page-done and dump messages.

The sign-off's gate-level check runs every run of the main bench on the synthesized and on the routed netlist
(24 of 24 in the release run of 1.1).

Capture run in the main bench
-----------------------------

The capture run joined the main bench as a routine chained after the ring run (``+test=ring,capture``, since
the sign-off allows twelve runs), and the second bench was removed. The routine drives port 0's write address,
write data and B ready and channel 0's write ready itself, with the models idle and the scoreboard off, and
counts the beats that the two ports take around each capture, as the second bench did. Its routines stand at
module level. Written inside the bench class, the first version saw port 0 take its first W beat one cycle late,
because the simulator passed a pin value that a class routine wrote 0.1 ns after an edge through a continuous
assignment only at the next edge. The class routines write no other pin that reaches the design through such a
path. They write the reset pins, which the design takes at the asynchronous clear of its reset synchronizers in
function mode.

The first version (85835e6) still shifted for three ``tclk`` cycles before each capture, as the second bench had.
The release run on it (``--release -j 8`` on the build of 79de138, from 06:12 on 2026-12-25) passed every check
up to ``power`` and then failed the gate-level simulation of the routed netlist, and it was stopped there::

  FAIL  gatesim      23 of 24 items passed, 2367 s
        fail final/test=ring,capture: fails from seed1, seed2, seed3, ones: BENCH FAIL ring: packet out of an
        empty slot at 7248800, after: capture, function mode: port 0 took 16 W beats

In the routed netlist each ``tclk`` edge of a shift moves the scan chains, so the ring station's output
registers took their neighbours' values, and the port counters would have been lost the same way. The RTL and
the synthesized netlist have no chains and passed. The second bench had judged the RTL only, and the gate-level
check runs only the main bench's runs. The routine now holds ``tclk`` low throughout, as a tester does outside
shift, so every shift is empty and a netlist's chains keep their contents. ``signoff run --only bench,gatesim -j
4`` with that routine on the build of 79de138 passed 24 of 24, the ring and capture run included on both
netlists from all four starts.

``signoff run --only lock,design,bench,coverage,mutants -j 8`` on 0e4471a, with the main bench alone:

=========================  ============================  ==========================
Figure                     main bench before (ddac0ba)   main bench at 0e4471a
=========================  ============================  ==========================
mutants, whole draw        26 of 30 (86.7%)              27 of 30 (90%)
mutants, control draw      19 of 20 (95%)                19 of 20 (95%)
lines                      99.7%                         100%
branches                   99.2%                         99.6%
=========================  ============================  ==========================

The ring and capture run caught ``ilc_occ.sv:32``. A copy of the RTL whose two OCCs set the pulse enable to 1
in their idle branch also failed that run (port 0 took 11 W beats after an fclk capture, against 14). The four
survivors above remain, and the three open branches are those named above.

Cases for the RTL mends
-----------------------

Each fault of ``rtl_mends.rst`` got a routine, chained into one of the twelve runs, that fails on the RTL before
its mend and passes after it. On the earlier RTL they failed with, for example::

  BENCH FAIL forward_read, port 0 forwarding on ch3: read at 0000000a00002900 on port 0 not answered within
    5000 ns while port 0's write at 0000000a00000540 waits for its data
  BENCH FAIL migrate_traffic: page 0 never done, MIG_POINTER stays at 0 and MIG_STATUS at state 1 for 10000 ns
  BENCH FAIL migrate_restart, start 60 ns after a fabric reset, 2 rewrites: channel 0 line 0000000000040e00
    holds ...0c11...0c10... for fabric beat 0000000740000000, expected ...0c01...0c00...
  BENCH FAIL ring: restore_ring_twice, second reset 60 ns after the first reads kind 2 data 00000000, expected
    00770000

``migrate_restart`` fails on the earlier RTL only where rewrites of disabled regions delay the station's start
message, because without them the owed read is that of chunk 0 itself and its data match by chance. The routines
that sweep a reset across a window of the other side's restore cover the windows in steps of 2 to 15 ns. The
whole bench now takes 24.7 s of RTL simulation time (6.5 s before), under the 40 s that the sign-off allows.

``signoff run --only lock,design,bench,coverage,mutants`` on the mended RTL (-j 4 on a509feb with the first
cases, and in CI on 9c7c766):

=========================  =========================  =========================
Figure                     0e4471a                    9c7c766
=========================  =========================  =========================
mutants, whole draw        27 of 30 (90%)             26 of 30 (86.7%)
mutants, control draw      19 of 20 (95%)             19 of 20 (95%)
lines                      100%                       99.9% (1,897 of 1,899)
branches                   99.6%                      99.5% (765 of 769)
=========================  =========================  =========================

The run on a509feb left two new survivors, the crossbar's block register of the read rule loaded on the inverted
condition (``ilc_request_xbar.sv:390``) and bit 7 of a channel's count of pushed writes stuck at 0
(``ilc_write_mover.sv:306``). ``forward_read`` now moves other writes through the crossbar while the forwarding
write waits, which kills the first. For the second, ``migrate`` lets each channel in turn take the copy of a
one-page region with its count at 128 to 255 modulo 256 and its last four copy beats held at the port, and checks
that ``MIG_POINTER`` stays at 0 until they are taken. Its first form, on channel 1 alone, left the mutant alive on
channel 3 in the CI run of 9c7c766. A copy of the RTL with bit 7 of channel 3's count held at 0 now fails the
migrate run at 9cc7bc7 (``MIG_POINTER 1 and state 3 while copy beats of page 0 wait at the channel``). The four
survivors of the earlier section remain. The uncovered lines and branches are the copy engine's mark of a read
left owed by a restart (``ilc_migration.sv:219`` and ``220``), which no run reaches now that the station sends no
start twice, the unreachable arm in the issue stage and the two guards of the station named above. The copy
engine's own mend of D1 is therefore not exercised by the bench.

Forwarding and resumed-copy cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three more routines cover the crossbar's read rule and the copy count of a resumed migration. The two forwarding
routines map a four-page region onto one channel and run each port as the writer on all four channels in turn.
The writer sends the AW of one beat and holds its W beat until a forwarded read returns. The routine lets the data
in after a miss as well, so a hang is reported and the run goes on.

``forward_own_read`` is chained after ``forward_read`` in the collide run. Once the write command for a beat A in
page 0 is on the channel, the writing port reads A itself, and the other port then reads a beat B in page 2 as the
data for the write. The channel model holds the read of A behind the write and returns reads in command order.
The read of B must return within 2000 ns, the write must then complete, and the read of A must return either the
old data or the written data.

``forward_block_read`` follows ``forward_own_read``. The write is one beat at X + 32 i, with X 256-byte aligned,
and the other port reads the beat at X + 32 j (j not i) as the data for the write. Those bytes are not the
write's, so the read must return within 2000 ns, and the write must then complete.

``migrate_resume_held`` is chained after ``migrate_restart`` in the migrate_fault run. It migrates a two-page
region from one channel to another with no fabric traffic, and the old channel answers reads after 20 ``mclk``
cycles. The copy read of chunk k of page 0 answers ``rerr`` on both reads, so the migration stops in FAILED, while
the target channel holds ``wready`` low for 400 ns from the fifth beat of the copy write of chunk k - 1. The
routine writes ``MIG_COMMAND`` as soon as it reads FAILED, which is about 125 ns after the hold begins, and from
then on the old channel answers reads after 400 cycles. When ``MIG_POINTER`` first reads 1, the copy writes of
all sixteen chunks of page 0 must have been presented on the target channel since the resume. After DONE the
new layout must hold every chunk of the region. The routine runs for k = 1 (channel 0 to channel 3) and k = 15
(channel 2 to channel 1). On the RTL at 65dd5b7 a stall of 150 ns fails as well, and one of 100 ns ends before
the resume and passes.

On the RTL at 65dd5b7 every case of the three routines fails, for example::

  BENCH FAIL forward_own_read, port 0 forwarding on ch3: read at 0000000a002029c0 on port 1 not answered within
    2000 ns behind port 0's read of its own write at 0000000a00200500, which waits for that data
  BENCH FAIL forward_block_read, port 0 forwarding on ch3: read at 0000000a00300980 on port 1, in the 256-byte
    block of port 0's write at 0000000a003009a0 but not its bytes, not answered within 2000 ns while the write
    waits for that data
  BENCH FAIL migrate_resume_held, chunk 1 failed on ch0 with ch3 held 400 ns: MIG_POINTER reads 1 before the
    resumed copy presented its copy write of page 0, chunk 15
  BENCH FAIL migrate_resume_held, chunk 1 failed on ch0 with ch3 held 400 ns: channel 3 line 0000000000045ef0
    holds ...5ef1...5ef0... for fabric beat 0000000c00000f00, expected ...5bf1...5bf0...

The routines were also run on a scratch copy of the RTL at 65dd5b7 with trial mends of the three causes. The
read rule there holds reads of both ports and compares the channel beat range of each read fragment with that of
the incomplete write, and the copy engine does not count the completions of copy writes that were owed when a
run began. The mends committed to the RTL were not available for these runs. All runs used Verilator with seed 1
on a loaded machine, so the wall times vary by some seconds between runs of one binary.

==========================================  ==========================  ==========================
Run                                         RTL at 65dd5b7              trial mends
==========================================  ==========================  ==========================
collide with the forwarding routines        8 errors, 30 us, 3.7 s      pass, 16 us, 1.2 s
migrate_fault with ``migrate_resume_held``  14 errors, 115 us, 9.1 s    pass, 116 us, 10.9 s
the other ten runs                          pass                        pass
==========================================  ==========================  ==========================

Before these routines the collide run took 12 us (1.1 s) and the migrate_fault run 97 us (6.8 s to 11.8 s).
``migrate_resume_held`` alone takes 2.2 s. The coverage and mutant stages have not been run with the new
routines.
