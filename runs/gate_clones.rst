Gate clones, clock pins by band, SRAM stacks of two columns and the setup ECO
==============================================================================

This record follows the layout of c6c6eb1 (``grid_and_clock_pins.rst``), which had missed on one DRC rule at the
SRAM grid stacks, on clock pin slew at TT and on fclk insertion. Two layouts were built. The layout of 0951b3e
changes only the SRAM grid stacks and got the third whole sign-off run. The layout of 9503dc0 also clones the
clock gates by location, moves the fast clock pins and their OCCs level with their bands, strengthens the leaves
that carry an SRAM read clock and mends functional setup in the ECO stage. It was judged by ``signoff run --only``
with every check that reads the layout but ``exceptions``, ``sdc`` and ``constrained``.

SRAM grid stacks
----------------

The deck's rule M7.W.3 forbids an M7 shape narrower than 0.641 um whose width is an even multiple of the 32 nm
minimum. The stacks from the M5 straps over each SRAM to the M8 straps were three cuts across at 80 nm, which makes
the M7 shape 2 x 80 + 32 = 192 nm wide, six times the minimum. In 0951b3e the stacks are two cuts across and eight
rows tall (``add_pdn_connect -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 8 -max_columns 2``). The M7 shape is
then 112 nm wide, not a multiple of 32 nm, and the M6 shape 0.614 um tall, under the 0.64 um that M6.W.2 allows.
V6 cuts stand 48 nm apart against the 45 nm of V6.S.1-2-3. The floorplan stage gives the shapes in 3 s, and we read
them from the via definitions of its DEF before the flow ran.

A stack has 16 cuts where it had 21, and the drop on VDD rose as expected:

==========================  ====================  ====================
Figure (sign-off ``ir``)    c6c6eb1, 3 x 7 cuts   9503dc0, 2 x 8 cuts
==========================  ====================  ====================
VDD, worst node             2.29% (16.0 mV)       2.68% (18.7 mV)
VSS, worst node             2.76% (19.3 mV)       2.54% (17.8 mV)
==========================  ====================  ====================

A strap of 0.312 um with four columns was also generated (M7 shape 272 nm, 28 cuts), but the power via from the
SRAM's M4 pins to such a strap came out as one row of five 24 nm cuts in place of the two bar cuts of the 0.216 um
strap, so it was not pursued.

Clock pin slew at TT
--------------------

The router's own session had read the clock pin slew from its extraction in place, which gave 43.9 ps on c6c6eb1.
With the extracted parasitics written and read back as a SPEF, as the sign-off does, the same layout gave 61.4 ps,
and with the sign-off's own SPEF 60.7 ps. The eight worst leaves were exactly the eight that carry an SRAM read
clock pin:

==========================  =======  ====================  ===========  ==========
Leaf net (c6c6eb1)          Loads    Driver                Slew at TT   SRAM pin
==========================  =======  ====================  ===========  ==========
clknet_leaf_106__040960_    37       BUFx8_ASAP7_75t_SL    60.7 ps      bank 0 low
clknet_leaf_275__040960_    36       BUFx8_ASAP7_75t_SL    60.1 ps      bank 1 high
clknet_leaf_441__040960_    35       BUFx8_ASAP7_75t_SL    59.5 ps      bank 3 high
clknet_leaf_274__040960_    38       BUFx8_ASAP7_75t_SL    57.4 ps      bank 1 low
clknet_leaf_369__040960_    37       BUFx8_ASAP7_75t_SL    56.5 ps      bank 2 low
clknet_leaf_107__040960_    39       BUFx8_ASAP7_75t_SL    54.5 ps      bank 0 high
clknet_leaf_439__040960_    66       BUFx16f_ASAP7_75t_SL  53.9 ps      bank 3 low
clknet_leaf_306__040960_    33       BUFx8_ASAP7_75t_SL    53.3 ps      bank 2 high
worst leaf without SRAM     20       BUFx8_ASAP7_75t_SL    40.9 ps      no
==========================  =======  ====================  ===========  ==========

The SRAM model's read clock pin is 25 fF, as much as some fifty register clock pins, and the tree stage hangs it on
the leaf of the nearest register after the tree is built, so the tree builder never sized that leaf for it. The
three pins over 60 ps (``u_region.restored`` among them) sat at the far end of the first leaf. In 82bb1fe a leaf
that takes a read clock pin gets its buffer two sizes up the tree's list (BUFx8 to BUFx16f, BUFx12f and above to
BUFx24). On the layout of 9503dc0 the worst leaf reads 51.9 ps by the same SPEF route, with none of 40,454 clock
pins over 55 ps.

fclk insertion, fifth attempt
-----------------------------

On c6c6eb1 the latest fclk sink was a write buffer register of port 1, behind a slot gate placed at the SRAM row
and a tree of four levels that spread its 288 registers over the port's half of the north band. Two changes were
built, first apart and then together, and judged at the tree stage:

- After placement, every clock gate whose registers spread over more than 30 um is cloned by location
  (``flow/clock_gate_clones.tcl``). Its registers are halved along the longer side until each cluster fits 30 um,
  and each cluster gets a clone at its centre with the gate's clock, enable and test pins. 183 of 201 gates were
  split, into 3,280 clones, and the tree builder made 1,472 fclk buffers where it had made 2,549.
- The ``fclk`` pin moves to the middle of the fabric band (y = 125.7 um) and the ``mclk`` pin to the middle of the
  channel band (y = 33.6 um), with ``rclk`` and ``tclk`` staying at the middle of the west edge. Moving the pins
  alone left the OCCs where the placer had put them, next to ``tclk``, and made both clocks later (mclk by 50 ps,
  behind a new port buffer), so each OCC is now placed next to its own clock pin after global placement.

Latest sink at the tree stage (placement estimate, SS, midway between early and late arrival):

=============================================  =============  =============
Layout                                         fclk           mclk
=============================================  =============  =============
0951b3e, tree as in c6c6eb1                    351.3 ps       311.9 ps
gate clones alone                              332.7 ps       295.6 ps
gate clones, pins and OCCs by band (9503dc0)   337.0 ps       256.6 ps
=============================================  =============  =============

The clones brought the whole fclk tree down by about 17 ps on its mean, and the pins and OCCs by band took another
2.5 ps off the mean and 39 ps off mclk. The latest fclk sink of both trials is an SRAM read clock pin, and with the
pins by band it lies 4 ps later, because that tree reaches the middle band from the north. We kept both changes.

On the routed layout the project's clock report (``make clock-report CLOCK_STAGE=final``, extracted wires, SS)
gives:

=======================================  ==================  ==================
Figure                                   c6c6eb1             9503dc0
=======================================  ==================  ==================
fclk insertion, latest sink              374.6 ps            340.9 ps
mclk insertion, latest sink              310.0 ps            257.7 ps
skew fclk / mclk                         54.5 / 31.1 ps      48.0 / 24.7 ps
capture against functional, worst        19.5 ps             12.7 ps
routed against tree-stage estimate       +23 ps              +4 ps
=======================================  ==================  ==================

The routed figure of c6c6eb1 is compared with the tree stage of 0951b3e, whose tree is the same. The latest sinks
split as follows, each segment ending at the named pin:

=====================================  ============================  ============================  ==========================
Segment (SS, routed)                   c6c6eb1, port 1 slot 4 reg    9503dc0, same register        9503dc0, bank 1 low ``rclk``
=====================================  ============================  ============================  ==========================
port to OCC gate clock pin             33.0 ps                       14.0 ps                       14.0 ps
OCC gate and mux                       41.0 ps                       40.3 ps                       40.3 ps
OCC to slot gate (or leaf buffer)      146.5 ps                      229.6 ps                      275.2 ps
slot gate                              18.1 ps                       32.8 ps                       --
gate (or leaf) to sink                 136.0 ps                      1.0 ps                        11.5 ps
total                                  374.6 ps                      317.7 ps                      341.0 ps
=====================================  ============================  ============================  ==========================

The routed wire from the ``fclk`` pin to its OCC and the OCC's own registers fell from 49.2 um to 10.0 um, and that
of ``mclk`` from 48.6 um to 6.9 um. On c6c6eb1 the routed clock wire lay 26% on M2 to M4, all of it in leaf nets,
and 61% on M6 and M7. On 9503dc0 it is 156,000 um against 208,000 um, and 59% lies on M2 to M4, because the clones'
own nets are short and reach their registers at the pins' layers. The tree stage prices clock wire at M5's
resistance (``set_wire_rc -clock -layer M5``), which the long leaf nets behind the old gates did not match.

The limit is met by 9.1 ps. The latest sinks are now the SRAM read clock pins, on their strengthened leaves.

Functional setup after routing
------------------------------

The layout of 82bb1fe routed with functional setup at -48.2 ps by the router's repair and -15.7 ps in the
sign-off's slack check (``u_bank1.u_sram_high.u_macro/rdata_out[31]`` to ``u_port1.u_r_skid.out_data[226]``, two
endpoints). The SRAM's read data bit drove twelve loads directly over a net of 66.8 fF, where on 0951b3e it drove
two, one of them a buffer. Global routing had met setup (+2.7 ps), and neither the repair behind the router nor a
plain ``repair_timing -setup`` on the routed database changed a cell. In 9503dc0 the ECO stage begins with a
session of its own in the functional mode (``flow/eco_setup.tcl``). On each failing path, a net with four or more
other loads moves those loads behind a buffer, and the repair takes what is left. Ten nets were split, 50 nets
routed again, and setup on the ECO's extraction went from -49.9 ps to +8.0 ps. The shift hold step that follows
needed no delay cell (+20.1 ps at SS, +4.8 ps at FF), and the router left no marker.

Power grid on M8 and M9 alone
-----------------------------

The grid keeps sparse M7 straps besides its M8 and M9 straps. We tried once to join the M2 rails to the M8 straps by
stacks with an explicit cut pitch and no M7 straps (``add_pdn_connect -layers {M2 M8} -cut_pitch 0.08``, on a
floorplan of the synthesized netlist of 0951b3e). The grid generator stopped::

  [WARNING PDN-0178] Remaining channel (4.3200, 4.3110) - (314.2800, 62.3790) on M2 for nets: VDD, VSS
  ...
  [ERROR PDN-0179] Unable to repair all channels.

M8 runs the same way as the rails, so nothing crosses them above M2, and the generator finds every row band
unconnected. The grid could only be built by hand, with stacks placed along each rail under each strap; that was
not tried. The deviation stays in ``signoff/pending`` as ``power_grid_layers``.

Hold margin at FF
-----------------

Hold is repaired at both corners in the tree stage with a margin of 10 ps on the placement estimate, and again
behind the router with the same margin on its extraction. The ECO stage aims at 5 ps, and only for scan shift,
whose constraints join no repair session before it. Functional hold is not mended after routing, so it ends where
the sign-off's extraction leaves it below the router's, +1.5 ps at FF on c6c6eb1. Shift hold ends at +4.8 ps by the
ECO's extraction and +2.6 ps by the sign-off's on c6c6eb1, because the two extractions differ on the short scan
wires by about 2 ps.

Clone equivalence
-----------------

The sign-off's ``equiv`` and ``rtl`` checks proved the routed netlist of 82bb1fe, with its clones, equal to the
synthesized netlist and to the RTL. Our own proof (``make clone-equivalence``: the clones made on the globally
placed netlist and compared with the RTL by the equivalence tool) ended without a verdict after 600 s: no relation
between 2,377 registers behind the cloned gates was found. The same proof on the netlist without clones passes in
CI. This is listed as a miss of our own check.

Layout sign-off of 9503dc0
--------------------------

``signoff run signoff/julgoldite_ilc.toml -D layout=build/layoutD -j 4 --only size,placement,structure,grid,macros,
crossings,lvs,rtl,equiv,power,electrical,parasitics,corners,gatesim,routing,slack,ir,drc,clocks``, on a copy of
the flow folder that no later stage wrote, printed::

  PASS  size, placement, structure, grid, macros, crossings, lvs, equiv, rtl, parasitics, electrical, slack,
        corners, power, ir, gatesim, routing
  FAIL  drc          3 of 4 items passed, 5396 s
          fail pending/rule/M7.W.3: nothing fails under the pending row julgoldite_ilc:drc:rule/M7.W.3: remove the row
          note: the deck ran on 103 of the die's 512 windows; --seed draws others
          note: 114832 markers lie in 14 rules that stock blocks break too, and are not judged

The deck found nothing beyond the rules that stock blocks break, and the M7.W.3 row is cleared. Inside the eight
SRAM footprints it marked only such rules (108 of V5.M6.AUX.2, 16 of V7.M8.AUX.2 at the stacks, 2 of M5.S.5). The other windows have not been drawn. The clocks check passed every item (clock pin slew 51.5 ps at TT at
``u_channel2.u_write_fifo.storage[5][140]``, 0 of 40,446 pins over 60 ps) but the pending row it showed to be
clear. The run took 3 hours 22 minutes, most of it in ``clocks``.

==============================  ===================  ===================  ===================
Figure (sign-off)               c6c6eb1 (--only)     0951b3e (whole run)  9503dc0 (--only)
==============================  ===================  ===================  ===================
setup, func and capture, SS     +7.8 ps              +20.0 ps             +8.6 ps
hold, func and capture, FF      +1.5 ps              +4.7 ps              +10.2 ps
hold, shift, FF                 +2.6 ps              +6.2 ps              +3.0 ps
IR drop VDD / VSS               2.29% / 2.76%        2.54% / 1.91%        2.68% / 2.54%
DRC markers beyond stock rules  2 (M7.W.3)           not finished         0
clock pin slew at TT            not reached          not finished         51.5 ps
==============================  ===================  ===================  ===================

The worst setup path of 9503dc0 runs from ``fab0_rready`` to ``u_port0.u_r_skid.out_data[93]`` (+8.6 ps), the next
from ``fab0_wvalid`` to the enable of a slot gate clone (+12.8 ps). The worst hold paths are
``u_channel3.wmask[4]`` to ``u_channel3.wdata[110]`` in func at FF (+10.2 ps) and
``u_channel1.u_command_fifo.storage[1][25]`` to ``u_channel1.cmd_addr[20]`` in shift at FF (+3.0 ps). The
project's own checks on the same layout: routed checks 3 of 3 (OCC 130 of 130, scan flush 16 of 16, four-state
50 of 50), SLVT 17.5% of 156,289 instances, and ``make handoff`` with its check 14 of 14.

Third whole run
---------------

``signoff run signoff/julgoldite_ilc.toml -D layout=build/layout8 -j 4 --record`` ran on a copy of the layout of
0951b3e from 19:03. When this record landed, nearly six hours later, it had passed lock, size, structure,
design, grid, placement, crossings, equiv, bench, coverage, rtl, lvs, macros, power, parasitics, electrical,
slack, corners and ir, and gatesim, routing, drc, clocks, sdc, constrained, exceptions, mutants, goals and record
were still running. Its slack and IR figures are in the table above. Its verdict is not known here, and it had not
rewritten ``runs/signoff.csv``.

Open and not checked
--------------------

The sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks and the mutant run have not been run on the
layout of 9503dc0, and the third whole run had not ended. A whole run on 9503dc0 is the next step.
