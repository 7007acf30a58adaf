Release run (0c57ac9)
=====================

``make signoff`` ran once in a fresh clone of 0c57ac9 whose build folder was an empty link into a cache folder,
with no other flow run beside it. The flow took every stage from synthesis to the GDS, ECO included, from 09:19 to
09:48 on 2026-12-24 (29 minutes). The sign-off command then ran on eight cores until 11:52, and the project's own
checks ended the target at 11:54 with exit status 0. ``signoff run signoff/julgoldite_ilc.toml --release -j 8``
followed on the same build from 11:59 to 13:50, with ``make handoff`` beside it from 12:02 to 12:06.

The layout is the one of 9503dc0 and 21415d0 again. The floorplan and clock tree pictures drawn from this run's
``final.def`` (``make picture-floorplan picture-routed``) equal the committed ``floorplan_units.png`` and
``routed_clock_trees.png`` byte for byte. ``floorplan_units.png`` has since been drawn again from the layout of
79de138 (``grid_and_clone_proofs.rst``).

Verdicts
--------

The sign-off command in ``make signoff``::

  PASS  lock, size, bench, placement, structure, design, grid, macros, coverage, crossings, equiv, rtl, lvs,
        gatesim, power, parasitics, electrical, slack, corners, drc, mutants, ir, exceptions, clocks,
        constrained, sdc, routing, goals, record
  N/A   rebuilt, frozen, antenna, levels, faults
  SIGNOFF PASS julgoldite_ilc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run gave the same 29 checks and ended::

  SIGNOFF PASS julgoldite_ilc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The not-applicable checks have nothing to judge here: the configuration freezes nothing and lists no rebuilt view
or fault, the kit has no antenna rules, and the block has no hardened sub-block. The record check passed all 26
figures against ``signoff.csv``, which was renewed on the same layout after the run from 21415d0.

The own checks in the same target passed: ``clock trees: PASS`` (``make clock-report CLOCK_STAGE=final``), ``SLVT
share: PASS`` (17.5% of 156,289 instances) and ``routed-checks: 3 passed, 0 failed`` (OCC pulses 130 of 130, scan
flush 16 of 16 chains, four-state check 50 of 50 outputs). ``make handoff`` passed its 14 items, with the largest
port timing difference between the Liberty views and the timer 0.76 ps and 64 of 64 captures for each OCC.

Figures against the README
--------------------------

Every figure of the README's table came out the same, to the last digit given, except the control draw of the
mutants, which the README still gave from before the migrate run's new check (``bench.rst``):

==============================================  ======================  ======================
Figure                                          README before           this run
==============================================  ======================  ======================
setup slack, func and capture, SS               +8.6 ps                 +8.6 ps
hold slack, func and capture, SS / FF           +29.1 / +10.2 ps        +29.1 / +10.2 ps
hold slack, shift, SS / FF                      +17.9 / +3.0 ps         +17.9 / +3.0 ps
IR drop VDD / VSS                               2.68% / 2.54%           2.68% / 2.54%
DRC beyond stock rules (103 of 512 windows)     0                       0
clock pin slew at TT                            51.5 ps                 51.5 ps
fclk insertion and skew, SS                     341.1 / 48.2 ps         341.1 / 48.2 ps
mclk insertion and skew, SS                     257.7 / 24.7 ps         257.7 / 24.7 ps
capture against functional latency (FF)         12.7 ps                 12.7 ps
workload power, TT                              134.0 mW                134.0 mW
read and write beats per cycle                  1.000 / 1.000           1.000 / 1.000
request and return latency                      10.2 / 9.9 cycles       10.2 / 9.9 cycles
mutants, whole draw / control draw              27 of 30 / 18 of 20     27 of 30 / 19 of 20
RTL coverage, lines / branches                  99.7% / 99.2%           99.7% / 99.2%
==============================================  ======================  ======================

The worst paths were the same as in the run from 21415d0: setup from ``fab0_rready`` into port 0's read skid
buffer, and hold in shift at FF from ``u_channel1.u_command_fifo.storage[1][25]`` to ``u_channel1.cmd_addr[20]``.

Mutants at the release
----------------------

At a release only the design's own bench counts toward the mutant bars. The whole draw then catches 26 of 30
(86.7%, bar 85%): mutant 21, ``ilc_occ.sv:32`` with the fabric OCC's pulse enable stuck at 1 outside capture, is
caught only by the second bench of the same top (``tests/ilc_test_mode_tb.sv``, its capture run), which the release
does not count. The control draw catches 19 of 20 with the design's bench alone. The other survivors are the four
of ``bench.rst``.

Rebuilt on a replaced machine
-----------------------------

The build machine was replaced after the release, so ``make signoff`` ran once more, in a fresh clone of
fe308a2 (whose flow and check scripts equal 0c57ac9's) with an empty build folder, from 15:13 to 18:47 on
2026-12-24. CI and two short trials shared the machine, which stretched the sign-off command's exception audit,
and the flow reached the GDS at 15:51. It ended with exit status 0::

  SIGNOFF PASS julgoldite_ilc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  clock trees: PASS
  SLVT share: PASS
  routed-checks: 3 passed, 0 failed

The worst paths and every figure came out as in the release run above: setup +8.64 ps from ``fab0_rready``,
hold +29.1 and +10.2 ps (func, SS and FF), +17.9 and +3.0 ps (shift), drop 2.68% on VDD and 2.54% on VSS, 134 mW
at TT, fclk 341.1 / 48.2 ps and mclk 257.7 / 24.7 ps of insertion and skew at SS, and 17.5% SLVT of 156,289
instances. The floorplan and clock tree pictures drawn from its ``final.def`` equal the committed ones byte for
byte, so the layout is the release's. ``make handoff`` on that build then passed its 14 items, with the largest
port timing difference 0.76 ps and 64 of 64 captures for each OCC, as before.

Not run
-------

``.ci/run`` was not run on 0c57ac9 itself. It ran on fe308a2, whose only change to a script after 0c57ac9 is
that ``.ci/run`` installs pytest from the system's packages, in a clean clone with an empty HOME, and passed 9 of
9 in 26 minutes 37 seconds (15:14 to 15:41 on 2026-12-24, beside ``make signoff`` of another clone). The two own items of
``signoff/pending`` (``power_grid_layers`` and ``clone_equivalence``) are not judged by the sign-off command and
stay open, each with its attempts in ``grid_and_clone_proofs.rst``.
