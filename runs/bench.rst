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

The mutant check caught 22 of 30 in the whole draw (73%, bar 85%) and passed the control draw. The survivors sit in
the issue stage (a fragment count that never reaches 3), the error-write discard count (bit 12 of a 14-bit count),
the reset synchronizer's first stage, a write-tracker clock-gate enable, the write mover's beat count (bit 7), the
fabric OCC's pulse enable (no run uses the test modes), the read tracker's completeness sum and channel 0's write
data select. They are listed in ``signoff/pending`` and get better tests next::

  FAIL  mutants      1 of 2 items passed, 346 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)

Not run on the RTL yet: coverage (due at RTL freeze), gate-level simulation of the netlists.
