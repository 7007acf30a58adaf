Testbench on the RTL
====================

The sign-off command's bench and mutant checks ran in a clean clone of commit 1cb1cb9 through ``.ci/run``
(``--only lock,design,bench,mutants``). All twelve runs ended in BENCH PASS in Verilator, 33 s together for the
build and the runs.

==========================================  ========  ===========
Figure                                      Measured  Limit
==========================================  ========  ===========
read beats per cycle (workload)             1.000     at least 0.98
write beats per cycle (workload)            1.000     at least 0.98
request latency, fclk cycles                10.2      at most 12
return latency, fclk cycles                 9.9       at most 11
eight-beat read round trip, fclk cycles     110.0     set by the channel model's latency (72 mclk)
reads to random channels (R10)              0.955     reported
writes to random channels (R11)             0.857     reported
four IDs writing in step (R6)               0.743     reported
reads and writes at once (R14)              1.000 and 1.000  reported
reads with 12 outstanding                   0.810     reported
==========================================  ========  ===========

The last figure comes from the fabric master holding itself to 12 reads in flight, since the bench cannot change
``OUTSTANDING_READS``. It agrees with the plan's 96 of 110 beats and is why the parameter stays at 16: 12 would
come nearer the planned size but misses the read rate.

The mutant check of that first run caught 22 of 30 in the whole draw (73%, bar 85%)::

  FAIL  mutants      1 of 2 items passed, 346 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)

Better tests followed (commits 6ba29d6 to a1f5fbf): B is checked against the last W beat, long error writes run
the discard count past 4096, both write trackers fill behind a held BREADY, a migration moves onto channels 0 and 3
while channel 0 takes few write beats, and a second bench of the same top (``tests/ilc_test_mode_tb.sv``) shifts and
captures and counts the two beats that the selected domain takes in each capture. The last of these tests found
the station restoring half of a dump when a fabric reset cut into its restore after a ring reset, which 134bc1d
fixed. At 134bc1d (``signoff run --only lock,design,bench,mutants -j 8``) the whole draw gives 27 of 30 (90%,
86.7% by the design's own bench alone) and the control draw 18 of 20 (90%). Three survivors remain, none reachable
by a short test:

* ``ilc_issue.sv:155``, bit 0 of a fragment count that is only ever 0, 1 or 2 (equivalent; the proof timed out).
* ``ilc_reset_sync.sv:12``, the fabric domain leaving reset one cycle earlier. The specification gives only an upper
  bound for the ports to open after a reset, so no port check can tell.
* ``ilc_read_tracker.sv:169``, a completeness flag that only ever comes later, which changes only the order among
  fragments of different IDs that the specification leaves free.

Coverage at ae4a88b over all runs of both benches: 100% of lines (1,836) and 99.6% of branches (751 of 754). The
three open branches are an unreachable arm in the issue stage and two arms of the station that guard against late
or repeated page-done and dump messages.

Not run on the RTL yet: gate-level simulation of the netlists.
