Forwarding mends and row-end straps
===================================

Three more faults sent the RTL back after the mends of ``rtl_mends.rst``, and the whole sign-off run of that
layout had failed the static IR drop on VDD. One new layout carries the RTL mends and a grid that feeds the row
ends. The design review keeps the faults as D8 to D10 (``doc/design_review.rst``).

Causes and fixes
----------------

*The writing port's own read (D8).* The crossbar's read rule held only the other port's reads of an incomplete
cut-through write. A master behind the writing port could still put a read of the write's bytes on the channel
ahead of the read that supplies the write's data, and the controller may hold the first behind the write, so
both hung. The rule now holds the reads of both ports. A held read also holds the later reads of its port on every
channel, so a forwarded read must not be queued behind a read of the write's bytes on either port.

*Whole-block compare (D9).* The rule compared 256-byte blocks of channel space, so the crossbar itself held a
forwarded read of other bytes of the write's block, which the controller rules let pass, and the write never got
its data. A read is now held only when its 32-byte units overlap those of the write. The first form of the
compare used 29-bit magnitude compares, which synthesis mapped to a ripple of eleven OA222 gates, and at placement
the path into ``read_overlap_seen`` missed fclk by 76.9 ps::

  u_map1.issue_request[13]$_DFFE_PP_/CLK  ->  u_request_xbar.read_overlap_seen[1]$_DFF_P_/D
  11 x OA222x2  ...  914.5 data arrival, 837.6 required, -76.9 slack (VIOLATED)

Since both ranges hold at most eight units, each ends in its first 256-byte block or the next one. The channel
now keeps the write's first block, its first offset and its last offset counted from that block, and the compare
takes block equality, the adder-free next-block test and 3-bit offset compares. Over 1,544,976 pairs of ranges,
the block boundaries and the top of channel space among them, the function equals the integer overlap test, and
a copy with one compare weakened gave 9,352 mismatches.

*Copy writes of a failed run (D10).* A run start set the copy engine's chunk count to 0 while a copy write of
the run before could still be owed to a channel that held ``wready`` low. The resumed run counted that write's
completion as its own and recorded the page one chunk short. The engine now counts copy writes granted and not
yet complete across runs, and a run leaves out as many completions as were owed when it started.

*Row ends (IR drop).* A rail reaches the grid only at the stacks under its net's M9 straps, 12 um apart. The rows
west of the first SRAM ran 9.3 um past their last VDD stack to the SRAM halo, and a leaf clock buffer at the end
of one of them dropped 3.08% of VDD in the run on 9cc7bc7 (``rtl_mends.rst``). The grid script now adds a short
M9 strap of a net near every row end whose last stack of that net lies more than 4 um away, over the same rows,
with the stacks of a regular strap copied under it and 1 um clear of every other strap. On the floorplan of the
new layout it adds 26 straps, 17 for VDD and 9 for VSS, and four VSS ends find no room beside the VDD straps
already placed. An own drop analysis with the timer's vectorless activity (197 mW) on the routed database of
9cc7bc7, with and without the added straps, read:

==========  ===========  ==========
Rail        without      with
==========  ===========  ==========
VDD         3.75%        2.40%
VSS         3.52%        3.41%
==========  ===========  ==========

The sign-off's own figures come from its workload activity (133 mW on 9cc7bc7), below.

A case that the copy engine may still miss was found by reading the RTL and was not changed. A copy read that
the old run asked for in the cycle of a start is granted one cycle later, after the engine has looked for reads
to drop. It needs ``copy_start`` while a run is active. Every path that sets the unit's pending start, a page
record, the end of a drain, a start or a restore message, comes while ``copy_active`` is low, since a page
record follows the page's end, a drain precedes the copy, the station refuses a start during a migration, and a
restore follows a fabric reset. No testbench case reaches it.

Layout
------

The first layout of these changes (``make gds`` at b58cb07) closed timing at global route (+4.5 ps setup,
+10.0 ps hold, overflow 15) but left 73,836 markers after detailed routing::

  Violations left: 54860 Cut Short on V1, 18720 Cut Spacing on V1, 65 Outside Die on M1, 65 Outside Die on M2,
  63 Short on M1, 63 Short on M2.

The row-end script had copied every via whose centre lay under the reference strap, the rails' M1 to M2 via
rows among them, and these run the length of a row. Their shifted copies overlapped the rows in place and, at the
core edges, reached past the die. The script now copies only boxes that lie within the reference strap and no via
from M1, and the floorplan stage runs the router's checker on the grid alone and stops on any marker. On the same
netlist the earlier script gives the 73,836 markers there in about a second, and the present one none. The layout
of 4099ebc is the one judged below.

The routed layout of 4099ebc has 127,962 synthesized cells (40,595 registers, 23,601.2 um2) and 162,600 placed
instances, of which 17.9% are SLVT, and fills 57.0% of the core at the start. Global route ended with an
overflow of 1 and setup at -18.9 ps (``fab0_wvalid`` into the write slot gates of port 0), detailed routing with
no marker, and the flow's routed setup on extracted wires with +0.7 ps, so the setup ECO had nothing to mend.

Clock trees
-----------

The project's clock report on the routed layout failed on one figure::

  corner clock  sinks SRAMs  earliest    latest    skew  latest sink
  ss     fclk   37262     8     333.8     365.6    31.8  u_bank0.u_sram_low.u_macro/rclk
  ss     mclk    2316     8     234.1     263.9    29.7  u_bank3.u_sram_low.u_macro/wclk
  FAIL: ss: fclk insertion 365.6 ps over 350 at u_bank0.u_sram_low.u_macro/rclk

On the layout of 9cc7bc7 the same tree settings gave 299.4 to 341.5 ps. The tree builder, bounded at 50 ps of
skew with its reserve for routing, balanced fclk to 24.7 ps this time, with paths of 11 to 16 levels against 11
to 15, and its own estimate rose from 328.3 to 368.5 ps to 355.4 to 380.1 ps. The clock path to an SRAM read
port shows the extra level: the old tree reached its leaves after five trunk levels (228.6 ps), the new one after
seven (308.4 ps). From the same placement, with the bound at 70 ps, the builder gave 11 to 14 levels and 311.4 to
353.2 ps, and the setup slack after the tree's repair was -43.4 ps against -56.5 ps. The make include now sets
that bound (34c1269, *Layout of 34c1269* below). Skew (31.8 and 29.7 ps against 80), the capture against
functional latency (14.8 ps at FF against 25) and every other own check passed.

============================================  ==============================  ==============================
Own check                                     frozen outline (9cc7bc7)        row-end straps (4099ebc)
============================================  ==============================  ==============================
fclk insertion, skew at SS                    341.5 ps, 42.1 ps               365.6 ps, 31.8 ps
mclk insertion, skew at SS                    260.7 ps, 27.3 ps               263.9 ps, 29.7 ps
capture against functional latency (FF)       18.0 ps                         14.8 ps
SLVT share of instances                       13.8% of 158,818                17.9% of 162,600
OCC pulses, scan flush, four-state outputs    130, 16, 50 of as many          130, 16, 50 of as many
hand-off checks                               13 of 14 (port timing)          14 of 14
============================================  ==============================  ==============================

The hand-off check now times the inputs with each output at its capacitance limit, as the timing model does
(659aaaa), and its port timing item passed with a largest difference of 0.65 ps over 20 arcs.

Sign-off
--------

``signoff run signoff/julgoldite_ilc.toml -j 10 --record`` ran on the layout of 4099ebc from 04:36 on 2026-12-26,
in a checkout of d3f76be, whose commits after 4099ebc change only the form of the testbench's forwarding
routines and documents, and ended at 09:15 after 4 hours 39 minutes. Its last lines::

  PASS  lvs          7 of 7 items passed, 2690 s
  PASS  gatesim      24 of 24 items passed, 3767 s
  PASS  electrical   19 of 19 items passed, 3807 s
  PASS  slack        63 of 63 items passed, 3832 s
  PASS  drc          3 of 3 items passed, 3945 s
  PASS  mutants      2 of 2 items passed, 3965 s
  PASS  power        6 of 6 items passed, 4150 s
  PASS  ir           2 of 2 items passed, 4528 s
  PASS  routing      6 of 6 items passed, 15492 s
  PASS  exceptions   3 of 3 items passed, 16175 s
  PASS  clocks       27 of 27 items passed, 16182 s
  PASS  sdc          32 of 32 items passed, 16207 s
  PASS  constrained  26 of 26 items passed, 16736 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS julgoldite_ilc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static drop is 1.76% on VDD and 1.70% on VSS at 134 mW, against 3.08% and 2.38% on 9cc7bc7. The worst VDD
node now lies at (114.8, 68.9 um), at the west end of the rows beside bank 1's first SRAM, and the west rows
beside bank 0 that failed before are no longer among the worst.

=================================  ==============================  ==============================
Figure                             frozen outline (9cc7bc7)        row-end straps (4099ebc)
=================================  ==============================  ==============================
setup, func and capture, SS        +8.9 ps                         +0.9 ps
hold, func and capture, SS, FF     +27.7 ps, +10.5 ps              +25.6 ps, +9.7 ps
hold, shift, SS, FF                +20.1 ps, +5.3 ps               +27.7 ps, +2.4 ps
static drop, VDD, VSS              3.08%, 2.38%                    1.76%, 1.70%
workload power                     133 mW                          134 mW
gate-level runs                    24 of 24                        24 of 24
mutants, whole and control draw    27 of 30, 19 of 20              27 of 30, 19 of 20
=================================  ==============================  ==============================

The worst setup path runs from ``fab0_wvalid`` into the enable of a write slot's clock gate in port 0
(``u_port0.g_slot[14].u_slot_gate.u_cell_clone50``), the same family that led at global route, and the worst
shift hold path at FF from ``u_station.station_message[78]`` into a region descriptor register.

The exceptions cover 115,320 endpoints, and their audits at SS took over three hours. The routing check started
no new strip between 05:39 and 08:33, while the audits ran, and went on when the first audit ended. The clock pin slew at TT
is 45.8 ps against 60 ps. The run renewed ``runs/signoff.csv``. Since the project's clock report failed on this
layout, the run does not sign the design off.

Layout of 34c1269
-----------------

``make gds`` at 34c1269, which changes only the tree builder's skew bound from 50 to 70 ps, built the same
netlist and placement as 4099ebc. Global route ended with an overflow of 2 and setup at +0.1 ps, and detailed
routing with no marker. On extracted wires the routed setup was -4.6 ps, and the setup ECO took it to +4.4 ps
(60 nets routed again). Shift hold at FF was +1.5 ps, within the 2 ps margin, and two delay cells took it to
+3.5 ps. The project's own checks on this layout:

============================================  ==============================  ==============================
Own check                                     4099ebc (bound 50 ps)           34c1269 (bound 70 ps)
============================================  ==============================  ==============================
fclk insertion, skew at SS                    365.6 ps, 31.8 ps               333.5 ps, 35.3 ps
mclk insertion, skew at SS                    263.9 ps, 29.7 ps               253.3 ps, 35.4 ps
capture against functional latency (SS, FF)   2.4 ps, 14.8 ps                 8.7 ps, 6.8 ps
SLVT share of instances                       17.9% of 162,600                15.1% of 163,048
OCC pulses, scan flush, four-state outputs    130, 16, 50 of as many          130, 16, 50 of as many
hand-off checks, largest port difference      14 of 14, 0.65 ps               14 of 14, 0.56 ps
============================================  ==============================  ==============================

The whole sign-off run on this layout failed on the clock pin slew at TT alone (``sram_leaves.rst``).
