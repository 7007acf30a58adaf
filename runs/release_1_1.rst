Release 1.1 (ddac0ba)
=====================

Release 1.1 carries the layout of 79de138, whose power grid lies on M8 and M9 alone and whose ECO stage reads
OpenROAD's extraction (``grid_and_clone_proofs.rst``). The commits after 79de138 up to ddac0ba change only the
documents, the run record, the tools' notes, ``signoff/pending``, the pin table's generator and its make target,
and ``runs/signoff.csv``, which the ``--record`` run on that layout renewed. No input of a flow stage changed, so the build of 79de138 is the build of
ddac0ba as well. Every stage stamp of that build matched the hashes of ddac0ba's files before the run below.

The build is the one of ``make signoff`` in a fresh worktree of 79de138 with an empty build folder (``make gds``
from 20:55 to 21:40 on 2026-12-24, the sign-off command until 23:55, and the ``--record`` run until 02:25 on
2026-12-25). With the worktree moved to ddac0ba, ``signoff run signoff/julgoldite_ilc.toml --release -j 8`` ran on
that build, with its own output folder, from 02:50 to 05:04 on 2026-12-25. ``make handoff`` ran beside it from
02:52 to 02:57.

Verdict
-------

The release run passed 29 checks (lock, size, placement, design, structure, bench, grid, macros, coverage,
equiv, crossings, rtl, lvs, gatesim, power, parasitics, electrical, slack, corners, drc, mutants, ir, exceptions,
clocks, constrained, sdc, routing, goals and record), and found nothing to judge for rebuilt, frozen, antenna,
levels and faults. Its last lines::

  PASS  routing      6 of 6 items passed, 7969 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS julgoldite_ilc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is the first whole run that held the layout of 79de138 to the renewed ``signoff.csv``, and the record check passed
all 26 of its items, the 27,548 excepted endpoints among them. The run took 2 hours 13 minutes, most of it in the
exception audit, which ended 7,716 s in.

Figures against the README
--------------------------

Every figure of the README's table came out as in ``make signoff`` of 79de138, to the last digit given. Only the
figures that a release counts by the design's own bench differ from that run's report, as its notes had said
they would:

==============================================  ======================  ======================
Figure                                          make signoff, 79de138   release run
==============================================  ======================  ======================
setup slack, func and capture, SS               +4.0 ps                 +4.0 ps
hold slack, func and capture, SS / FF           +25.2 / +9.2 ps         +25.2 / +9.2 ps
hold slack, shift, SS / FF                      +28.0 / +4.5 ps         +28.0 / +4.5 ps
drop VDD / VSS                                  2.91% / 2.18%           2.91% / 2.18%
DRC beyond stock rules (103 of 512 windows)     0                       0
clock pin slew at TT                            41.4 ps                 41.4 ps
workload power, TT (SRAMs)                      133.1 mW (72.4 mW)      133.1 mW (72.4 mW)
read and write beats per cycle                  1.000 / 1.000           1.000 / 1.000
request and return latency                      10.2 / 9.9 cycles       10.2 / 9.9 cycles
RTL coverage, lines / branches, both benches    100% / 99.6%            not counted
RTL coverage, lines / branches, own bench       99.7% / 99.2%           99.7% / 99.2%
mutants, whole draw, both benches               27 of 30                not counted
mutants, whole draw / control, own bench        26 of 30 / 19 of 20     26 of 30 / 19 of 20
==============================================  ======================  ======================

The worst paths were those of ``make signoff``: setup from ``ch3_wready`` into ``u_channel3.wmask[12]``, and hold
in shift at FF from ``u_channel3.u_write_fifo.storage[6][108]`` into ``u_channel3.wdata[108]``.

Mutants at the release
----------------------

Only the design's own bench counts at a release. The whole draw caught 26 of 30 (86.7%, bar 85%) and the control
draw 19 of 20, as on release 1.0. The survivors are the four of ``bench.rst`` and the fabric OCC's pulse enable
(``ilc_occ.sv:32``), which only the capture run of the test-mode bench catches.

Hand-off views
--------------

``make handoff`` on the same build wrote the views with a manifest that names ddac0ba, and passed its 14 items.
The LEF measures 318.6 by 159.3 um with 2,866 pins and 237 strap shapes of the supply pins, the Liberty views
carry 2,864 signal pins at SS and FF, and the largest port timing difference between the Liberty views and the
timer was 0.79 ps. Each OCC gave 64 of 64 captures with two full-period pulses, the shortest high phase
444.45 ps for ``u_fclk_occ`` and 469.05 ps for ``u_mclk_occ`` (half of each period).

Not run
-------

``make signoff`` did not run again from a clean checkout of ddac0ba, since its flow inputs equal those of 79de138,
whose build it is. ``.ci/run`` ran in a clean clone of 79de138 and passed 9 of 9 in 23 minutes, and again in
a clean clone of e2c0341, the commit that records this release, with an empty HOME and nothing beside it, where it
passed 9 of 9 in 22 minutes 15 seconds (05:05 to 05:28 on 2026-12-25). The one item of
``signoff/pending`` (``clone_equivalence``) is not judged by the sign-off command and stays open with its
attempts in ``grid_and_clone_proofs.rst``.
