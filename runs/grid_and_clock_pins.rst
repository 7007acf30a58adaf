SRAM grid stacks, SRAM clock pins and trunk wires
=================================================

The whole sign-off run on the layout of 6ab98da (``signoff.rst``) left DRC markers where the SRAM grid meets the M8
straps, 29 clock pins over the slew limit and a shift hold miss, and the project's own clock check failed on fclk
insertion. This record covers the three layouts that followed, of 9108781, 49ff559 and c6c6eb1, and two trial runs
with wide trunk wires that were not kept. The whole sign-off run has not been repeated on any of them. Each was
judged by ``signoff run --only`` with every layout check but ``exceptions`` (see the end).

Causes and fixes
----------------

*SRAM grid stacks.* pdngen joined each 0.12 um M5 strap over an SRAM to the 1.6 um M8 strap above with stacked
arrays as tall as the M8 strap. The M6 shape in the stack was 1.57 um tall, where a horizontal M6 wire may be 0.64
um (M6.W.2), and the V6 cuts stood 34 nm apart, where the deck wants 45 (V6.S.1-2-3). In 9108781 the stacks were
held to six rows at 80 nm in one column. The deck then found nothing in its windows, but the sign-off's IR check
read 4.03% on VDD at the SRAMs (28.2 mV at ``u_bank0.u_sram_low``), against 2.20% with the full arrays on the trial
layout of the 40 um bumps. The SRAMs' own pin shapes sat at 5 to 11 mV in both runs, while the figure that the
check gives for each SRAM rose by 10 to 13 mV, and the stacks were the only change. In 49ff559 the straps take the
next width of the M5 width table, 0.216 um, which fits three columns of seven rows, and the M6 shape is 0.53 um
tall. On that layout IR drop is within the limit on both rails (2.29% on VDD, 2.76% on VSS), but the deck found
two markers of a rule that the narrow stacks did not meet, M7.W.3, at (27.70, 90.05) and (27.70, 90.59) um over
``u_bank0.u_sram_low``::

  fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width'

The M7 shape of a three-column stack is a multiple of the 32 nm minimum width that the rule forbids. The deck ran
on 103 of the 512 windows, so the other stacks of the same kind are taken to break it too. Two columns, or a cut
pitch that gives an odd multiple, should clear it. That has not been built.

*Clock pin slew.* The check names only the worst of the 29 pins over 60 ps at TT. It lies on the mclk leaf net
``clknet_leaf_18__041049_``, whose buffer at (126.1, 48.1) um drove 28 registers and, after the tree was built,
both write clock pins of bank 1, 18 and 38 um away, 31 pins in all. The flow hangs each SRAM clock pin on the leaf
of the nearest ungated register of its clock, and for the write clocks those registers lie 38 to 70 um from the
pin. In 9108781 each SRAM clock pin got a twin of that leaf buffer, fed from the same net and placed at the pin.
That moved the read clocks later too, and setup from an SRAM into the merge missed by 16.9 ps at SS::

  fail setup/func/SS: -0.016863 ns (at least 0), u_bank1.u_sram_high.u_macro/rdata_out[27] to
    u_merge_xbar.u_copy.queue_data[0][219]$_DFFE_PP_/D; 4 of 81683 endpoints miss

The read clock pins lie 6 to 13 um from their register, and in 49ff559 they join its leaf net again while only the
write clock pins keep a twin.

*Shift hold.* On 6ab98da the miss was at ``scan_in[4]``. The ECO stage mends it on the routed database, and on
9108781 the slack check found no shift hold miss. On 49ff559 the stage stopped (RSZ-3017) when it put a delay cell
ahead of a port buffer, which is dont_touch. In c6c6eb1 such a path takes the cell at its endpoint, and the stage
ends at +17.5 ps (SS) and +4.8 ps (FF) by the router's extraction.

*fclk insertion.* The latest fclk sinks are the write buffer registers of the fabric ports. On the layout of
c2fc3c9 the path to them passes the OCC (about 45 ps), a tree of four levels to the slot's clock gate (about 130
ps), the gate, and a second tree of four levels behind it to the slot's 288 registers, spread over the port's half
of the north band (about 140 ps). Earlier attempts bounded the skew, used stronger clock buffers and split the
clock gates, and each gained 10 ps at most. We tried wide wires on the trunks as a fourth attempt, a non-default
rule of five times the minimum width on M5 to M7 (0.12 and 0.16 um) with double spacing:

- On all 604 clock nets that feed only buffers and gates and span more than 20 um, detailed routing did not
  converge. It stayed between 678 and 857 markers from its tenth to its sixteenth iteration, mostly at (120 to
  160, 120 to 160) um, where global routing already showed its tightest area, and the run was stopped.
- On the 102 nets ahead of the clock gates, detailed routing ended with two markers (a Rect Only on the fclk root
  net's wide M6 wire and a short at (149.3, 153.2) um). Extracted with the faults allowed, the latest fclk sink
  came at 405.4 ps against 390.3 ps on the same placement without the rule.

The wide wires were not kept. The limit has now been missed by four different attempts, and the miss stays in
``signoff/pending`` with its best figure.

Results
-------

Figures of the sign-off command's ``--only`` runs (every layout check but ``exceptions``) and of the project's own
checks on the same layouts:

======================================  ==============  ==============
Figure                                  9108781         c6c6eb1
======================================  ==============  ==============
setup slack, func and capture, SS       -16.9 ps        +7.8 ps
hold slack, shift, worst corner         met             +2.6 ps (FF)
IR drop VDD / VSS                       4.03% / met     2.29% / 2.76%
DRC markers beyond stock rules          0               2 (M7.W.3)
clock pin slew at TT, worst             not reached     61.4 ps, 3 pins (own, TT)
fclk insertion, SS (own check)          390.3 ps        374.6 ps
mclk insertion, SS (own check)          320.8 ps        310.0 ps
skew fclk / mclk, SS (own check)        53.7 / 29.7 ps  54.5 / 31.1 ps
capture against functional, worst       14.5 ps         19.5 ps
SLVT share                              14.3%           12.4%
routed checks (OCC, flush, four-state)  3 of 3          3 of 3
router markers after the ECO stage      0               0
======================================  ==============  ==============

The run on c6c6eb1 (``signoff run signoff/julgoldite_ilc.toml -D layout=build/flow7 --only ... -j 4``, stopped
at 1 hour 55 minutes) printed, before it was stopped::

  PASS  size         2 of 2 items passed, 45 s
  PASS  placement    4 of 4 items passed, 75 s
  PASS  structure    7 of 7 items passed, 80 s
  PASS  grid         7 of 7 items passed, 100 s
  PASS  crossings    8 of 8 items passed, 319 s
  PASS  lvs          7 of 7 items passed, 604 s
  PASS  rtl          6 of 6 items passed, 791 s
  PASS  macros       7 of 7 items passed, 1344 s
  PASS  equiv        6 of 6 items passed, 1365 s
  PASS  power        6 of 6 items passed, 1813 s
  PASS  electrical   19 of 19 items passed, 2105 s
  PASS  parasitics   3 of 3 items passed, 2105 s
  FAIL  ir           2 of 3 items passed, 2107 s
          fail pending/drop/VSS: nothing fails under the pending row julgoldite_ilc:ir:drop/VSS: remove the row
  FAIL  slack        63 of 64 items passed, 2119 s
          fail pending/hold/shift/*: nothing fails under the pending row julgoldite_ilc:slack:hold/shift/*: remove the row
  PASS  corners      14 of 14 items passed, 2120 s
  PASS  gatesim      24 of 24 items passed, 2973 s
  PASS  routing      6 of 6 items passed, 3527 s
  FAIL  drc          3 of 6 items passed, 3932 s
          fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width'

The slack figures below are the worst slack lines of its reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), and the IR figures the worst nodes of ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``.

On c6c6eb1 the run passed size, placement, structure, grid, macros, crossings, rtl, equiv, lvs, parasitics,
electrical, corners, power, gatesim, routing, slack and ir. Its only failing item beyond the rows of
``signoff/pending`` that it showed to be clear was M7.W.3. The worst setup slack was +7.8 ps (func and capture, SS),
hold +1.5 ps (func, FF) and shift hold +2.6 ps (FF). The clocks, sdc and constrained
checks wait for the four-hour exception audits, and the run was stopped after 1 hour 55 minutes, before they had
finished. Timed at TT with the router's extraction instead (our own report, not the sign-off's), the worst clock
pin slew on c6c6eb1 was 61.4 ps at ``u_region.restored``, on 3 of 40,470 pins over 60 ps. The SRAM clock pins are
no longer among them, but the three pins have not been diagnosed.

On 9108781 the run passed size, placement, structure, grid, macros, crossings, rtl, equiv, lvs, parasitics,
electrical, corners, power, gatesim, routing and drc (with both DRC rows of ``signoff/pending`` shown to be clear),
and it was stopped after 97 minutes, before clocks, sdc and constrained had finished, once the next layout was
built. The hand-off views (``make handoff``) were written from that layout: GDS, LEF, Liberty at SS and FF,
netlist, SPEF at SS and FF, and the SDC of each mode.

Open and not checked
--------------------

The ``exceptions`` check was left out of these runs, since its audit takes about four hours. It passed in the whole
run on the layout of 6ab98da, and the constraints have not changed since that run. The lock, design, bench,
coverage and mutant checks do not read the layout and run in CI. A whole run on the layout of c6c6eb1 is the next
step.
