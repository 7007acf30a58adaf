Release 1.2 (0e4471a)
=====================

Release 1.2 carries the layout of 79de138, as release 1.1 did, and a main bench that holds the shift and capture
run (``bench.rst``, *Capture run in the main bench*). The commits after 79de138 up to 0e4471a change the
testbench, ``design.json``, the sign-off configuration (the second bench is no longer listed) and documents, and
no input of a flow stage. Every stage stamp of the build of ``make signoff`` of 79de138 matched the hashes of
0e4471a's files before the run below.

With the worktree of that build moved to 0e4471a, ``signoff run signoff/julgoldite_ilc.toml --release -j 8``
ran with its own output folder from 07:00 to 09:14 on 2026-12-25. ``make handoff`` ran beside it from 07:01
to 07:05. A release run on 85835e6, the first form of the capture routine, had started at 06:12 and was stopped
at 06:52 after its gate-level check failed, as ``bench.rst`` records.

Verdict
-------

The release run passed 29 checks and found nothing to judge for frozen, antenna, rebuilt, levels and faults. Its
last lines::

  PASS  gatesim      24 of 24 items passed, 2512 s
  PASS  mutants      2 of 2 items passed, 2788 s
  PASS  exceptions   3 of 3 items passed, 7533 s
  PASS  routing      6 of 6 items passed, 7984 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS julgoldite_ilc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 2 hours 13 minutes, most of it in the exception audit.

Figures against the README
--------------------------

Of the 144 figures in the report, only four differ from the release run of 1.1, all of them from the bench
(the control draw is shown for completeness). Every layout figure (slack, power, drop, clocks, DRC, area, the record's items) is the same to the last digit.

==============================  ===============  ===============
Figure                          release 1.1      release 1.2
==============================  ===============  ===============
mutants, whole draw             86.7%            90%
mutants, control draw           95%              95%
lines covered                   99.7%            100%
branches covered                99.2%            99.6%
RTL simulation time             5.1 s            6.5 s
==============================  ===============  ===============

The report's setup slack stays +4.0 ps (0.003976 ns), its worst hold +4.5 ps (0.004525 ns), and the workload
power 133.1 mW.

Mutants and coverage at the release
-----------------------------------

Only the main bench counts at a release, and it now holds every run. The whole draw caught 27 of 30 (90%, bar
85%) and the control draw 19 of 20 (95%), against 26 of 30 and 19 of 20 on release 1.1. The fabric OCC's pulse
enable (``ilc_occ.sv:32``) is caught by the ring and capture run, and the four survivors are those of
``bench.rst``. Coverage by the main bench is 100% of lines and 99.6% of branches, against 99.7% and 99.2% on
release 1.1. The gate-level check passed 24 of 24, the ring and capture run on both netlists from all four
starts among them.

Hand-off views
--------------

``make handoff`` on the same build passed its 14 items, and its manifest names 0e4471a. Every view has the same
checksum as in the hand-off run of 85835e6 an hour earlier on that build. The largest port timing difference
between the Liberty views and the timer was 0.79 ps, and each OCC gave 64 of 64 captures with two full-period
pulses.

Not run
-------

``make signoff`` did not run again from a clean checkout of 0e4471a, since its flow inputs equal those of
79de138, whose build it is. ``.ci/run`` passed 9 of 9 in 18 minutes 44 seconds in a clean clone of 71de40d,
whose testbench is that of 0e4471a, with an empty HOME (07:59 to 08:18), beside the exception audit of this run.
The one item of ``signoff/pending`` (``clone_equivalence``) is not judged by the sign-off command and stays open
with its attempts in ``grid_and_clone_proofs.rst``.
