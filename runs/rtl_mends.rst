RTL mends and the scan enable bound in capture
==============================================

Seven faults sent the RTL and constraints back for one more layout. Six were in the RTL, each reached with a
legal input: three corrupted migrated data or lost the mapping, and three hung a port or a migration. The seventh
was a path that no mode timed. The design review keeps them as D1 to D7 (``doc/design_review.rst``, *Points
found in the RTL*), and the specification states the rules that now hold.

Causes and fixes
----------------

*Start during a restore (D1).* A migration start that reached the station while it restored the region unit
after a fabric reset went out twice, once in the restore's migration message and once after it. The unit took
the second as a new start, restarted its copy engine with a copy read still owed, and wrote the owed chunk's
data as chunk 0. The restore's migration message now consumes the pending start, and the copy engine keeps its
owed read apart from the run, so that an abandoned run's beats are taken and dropped.

*Forwarding through a held read (D2).* A cut-through write waiting for data that its master forwards from a
read on the same channel could be overtaken on that channel by the other port's read of the write's bytes, which
the controller may hold behind the write. The crossbar now keeps each channel's incomplete write block and holds
reads of the other port that touch it.

*Page end (D3).* Each channel's page end was judged by an 8-bit distance that wrapped after 128 writes of other
traffic, and two copy writes completing in one cycle counted as one. Targets are now cleared as they are
reached, and every completion counts.

*Resets during a restore (D4 to D6).* A region unit leaving reset acted on the rest of a restore begun for an
earlier reset, and began copying before its own restore had ended. It now drops station messages until its own
restore request is delivered and copies only once restored. A message launched in the cycle in which a restore
or dump index was set back carried a stale item, on both sides, and no launch happens in that cycle any more.

*Scan enable in capture (D7).* Every mode held ``scan_en`` by case analysis, so nothing bounded its fall before
the first capture pulse. The capture constraints now leave it free and bound every path from it to two ``fclk``
periods, 1777.8 ps, and hold the OCC mux selects at their capture value in its place.

Each fault has a testbench routine that failed on the earlier RTL and passes now (``doc/spec.rst``,
*Testbench*). The CI sign-off functions on the mended RTL (lock, design, bench, coverage, mutants, at -j 4) left
two new survivors, the crossbar's block register loaded on the inverted condition and bit 7 of a channel's push
count stuck at 0. ``forward_read`` now moves other writes through the crossbar while the forwarding write waits,
and ``migrate`` holds a page's last copy beats at the channel port with the push count above 127 and checks that
``MIG_POINTER`` stays put. Each change fails on its mutant in a scratch copy and passes on the RTL.

Layout
------

Three layouts of the mended RTL were built from synthesis with the committed scripts. Synthesis gives 125,869
cells and 40,560 registers (area 23,519 um2), against 122,784, 40,446 and 23,197 um2 for the RTL of release 1.2.

==================  ========================  ==========  ============  ==========  =================================
Layout              Die                       GR setup    ECO setup     Markers     Decided
==================  ========================  ==========  ============  ==========  =================================
first (3d1abe2)     320.76 x 160.38 um        -9.0 ps     +0.8 ps       0           hold ECO margin
margin 2 ps         same, ECO stage again     --          +0.8 ps       0           crossing entry, die outline
frozen outline      318.6 x 159.3 um          +0.3 ps     +0.3 ps       0           the layout now judged
==================  ========================  ==========  ============  ==========  =================================

GR setup is the functional setup slack at SS on the global route's estimate, ECO setup the same on the ECO
stage's extraction before its hold repair, and markers the router's count after detailed routing.

*Hold ECO margin.* The sign-off command's slack check on the first layout read -16.5 ps of functional setup at
SS, on ``ch1_wready`` into ``u_channel1.wmask[1]``. The hold ECO had put a delay cell (HB2xp67, 60.2 ps on that
path) at the input of the endpoint's last cell, for a shift hold path that met hold by 4.3 ps but lay inside the
ECO's 5 ps margin. The ECO session loads the shift constraints alone, so it could not see the functional path
through the same pin. The margin is now 2 ps, twice the largest difference between that session and the
sign-off on the paths that missed hold, and only the ECO stage ran again. It mended four endpoints (-0.7 to
+1.1 ps) and read shift hold at SS and FF as +23.9 and +2.0 ps.

*Crossing entry.* The whole run on that layout (9c7c766) failed its crossings check on a ``[[crossing]]`` entry
for ``scan_en`` in capture, which matched no crossing, because the crossing search holds ``scan_en`` at 0 in
every mode. The entry was removed (0525300).

*Die outline.* The whole run on 0525300 passed lock, size, design, placement, structure, grid, bench, macros,
coverage, equiv, crossings and lvs in its first 27 minutes. It was then stopped, because the floorplan had sized
the core again for 56% and the die came out at 320.76 by 160.38 um, 51,444 um2, over the specification's goal of
50,760 um2, which the goals check at the end of the run would have failed. The floorplan now keeps the outline
of the earlier releases (d9e6dcf), and the mended netlist fills 56.8% of its core at the start. On that outline
the ECO stage found shift hold at +21.3 ps (SS) and +5.5 ps (FF) and had nothing to mend.

Sign-off
--------

``signoff run signoff/julgoldite_ilc.toml -j 10 --record -D layout=build/flow_fixed`` started at 21:27 on
2026-12-25 in a worktree of 9cc7bc7, whose flow inputs equal those of d9e6dcf (every stage stamp matched). By
22:49 it had passed 20 checks and failed one::

  PASS  lock, design, size, placement, bench, structure, coverage, grid, macros, equiv, crossings, rtl, lvs,
        power, mutants, electrical, parasitics, slack (63 of 63), corners, gatesim (24 of 24)
  FAIL  ir           1 of 2 items passed, 4872 s
          fail drop/VDD: 3.0786 % (at most 3), 21.5 mV at clkbuf_leaf_426__041074_ (22.734, 72.63)

drc passed at 5,118 s (3 of 3). At 00:40 routing, exceptions, clocks, constrained, sdc and goals were still
running, and the exception audits of func, capture and shift at SS had run for nearly two hours each (the whole
exception check of release 1.2 took 2 hours 5 minutes). The run could not reach its verdict in the time left, so
the next whole run starts again. The workload draws 133 mW, as
on release 1.2, but the worst VDD drop moved to a leaf clock buffer near the west edge and rose from 2.91% to
3.08%, while VSS reads 2.38% (2.18% before). The grid is the one of release 1.2, and the mended netlist fills
56.8% of the same core. The miss stands in ``signoff/pending`` as ``ir:drop/VDD``. Only six M1 nodes read more
than 3% (``ir/VDD.voltage.csv`` of the run), all on the rail of the row at y = 72.63 um between x = 21.8 and
23.6 um, where the row ends at edge cells and the leaf clock buffer sits at the end of the segment. The rails
reach M9 only where an M9 strap crosses them, every 12 um for each net, so that segment is fed from one side. A
fix needs a grid change for such row ends and a new layout, which was not started.

The timing reports of that run give these worst slacks, on extracted wires with 5% OCV:

==============================  ==========================  ==========================
Figure                          release 1.2 (79de138)       frozen outline (9cc7bc7)
==============================  ==========================  ==========================
setup, func and capture, SS     +4.0 ps                     +8.9 ps
hold, func and capture, SS/FF   +25.2 / +9.2 ps             +27.7 / +10.5 ps
hold, shift, SS/FF              +28.0 / +4.5 ps             +20.1 / +5.3 ps
mutants, whole and control      27 of 30, 19 of 20          27 of 30, 19 of 20
gate-level runs                 24 of 24                    24 of 24
==============================  ==========================  ==========================

The fall of ``scan_en`` reaches its latest SE pin (``u_bank0.write_fabric_gray[2]``) 1,357 ps after the port at
SS, through the tree that timing repair built (a separate timer session on the run's SS parasitics), 375.6 ps
inside the 1,777.8 ps bound. The project's own checks on the same layout passed (``make clock-report
CLOCK_STAGE=final``, ``checks/slvt_share.py``, ``make routed-checks``):

==============================================  ==========================  ==========================
Figure                                          79de138                     frozen outline
==============================================  ==========================  ==========================
fclk insertion and skew, SS                     347.8 / 38.4 ps             341.5 / 42.1 ps
mclk insertion and skew, SS                     247.2 / 32.8 ps             260.7 / 27.3 ps
capture against functional latency (FF)         15.2 ps                     18.0 ps
SLVT share, instances                           16.3% of 156,253            13.8% of 158,818
OCC pulses, scan flush, four-state outputs      130, 16, 50 of as many      130, 16, 50 of as many
==============================================  ==========================  ==========================

``make handoff`` on the same build passed 12 of its 14 items. The capture SDC failed the check's case list,
which still expected ``scan_en`` held at 0, and the check now holds the capture SDC to ``test_mode`` and the
four mux select pins instead (cb42018, 13 of 14 when run again). The port timing item failed: the Liberty view
gives the setup of ``ch0_cmd_ready`` as 203.56 ps where the timer gives 199.68 ps, 3.88 ps apart against the
check's 2 ps (0.79 ps on release 1.2). The check reads the view's table at a clock transition of 0, and the
table falls by 6 ps across its clock transitions (203.56 ps at 0, 199.81 ps at 40 ps), so the timer's figure
matches the view at a clock transition near 40 ps. Whether the view or the check's reading is at fault was not
settled.

``.ci/run`` in a clean clone of 9c7c766 with an empty HOME passed 9 of 9 in 51 minutes 31 seconds, beside the
whole runs on 9c7c766 and 0525300 and the flow of d9e6dcf. Its early sign-off took 35 minutes, and its exception check ended 25
minutes in. The exceptions now cover 108,320 endpoints against 27,548 before, because the bound on ``scan_en``
reaches every scan flop. It was not run alone.

``.ci/run`` in a clean clone of ae4cc5e with an empty HOME passed 9 of 9 in 51 minutes 11 seconds, beside the
exception audit of the whole run above, with its early sign-off's constrained check ending 34 minutes in.
