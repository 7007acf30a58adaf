Power grid on M8 and M9, and the proof of the clock gate clones
===============================================================

Two items stayed open after the layout of 9503dc0: the grid carried sparse M7 straps besides its M8 and M9
straps, and our own proof of the clock gate clones ended inconclusive. Both were worked on beside the whole run
from a clean checkout (``clean_checkout.rst``), on copies of its synthesis and global placement.

Power grid
----------

The specification puts the power grid on M8 and M9 and the signals on M1 to M7. The rails on M1 and M2 run east
to west, as M8 does, so only M9 crosses them above M2. The grid of 21415d0 reached M8 through M7 straps (0.544 um
every 12 um for each net), and the first attempt to go without them, stacks from M2 straight to M8, stopped the
grid builder (PDN-0179, ``gate_clones.rst``).

=========  ==================================================  =============================================
Attempt    Grid                                                Result
=========  ==================================================  =============================================
1          M2 to M8 stacks, M8 and M9 straps over the core     PDN-0179 (``gate_clones.rst``)
2          M2 to M9 stacks, M8 and M9 straps over the core     PDN-0179: the builder still looks for a layer
                                                               above M2 that crosses the rails next in order
3          M2 to M9 stacks three cuts across, M9 straps over   built and routed; 54 router markers, all V8
           the core, M8 straps only over the SRAMs             cut spacing beside two SRAMs
4          as 3, without the V8 cuts of six rail stacks that   built and routed with no router marker
           end under an SRAM's M8 strap
=========  ==================================================  =============================================

In attempt 3 the core grid keeps M1, M2 and M9, and the SRAM grid carries the M8 straps over each SRAM, which
cross the SRAM's M5 straps, and joins them to M9. The stacks from the rails to M9 were first two cuts across, as
the stacks to M7 had been. The via definitions of that floorplan give an M8 piece of 138 by 40 nm, 0.0055 um2,
while the layer's minimum area is 0.00752 um2, so the stacks were made three cuts across (236 by 40 nm) before
anything was routed. Their M7 piece is then 188 nm wide, which is not an even multiple of 32 nm.

Routed, that grid left 54 markers, all V8 cut spacing on VDD and VSS, at x = 50.2 um and x = 128.2 um, just west
of ``u_bank0.u_sram_high`` and ``u_bank1.u_sram_high``. Neither SRAM has an M9 strap of each net above it (an
SRAM is 8.36 um wide and each net's M9 straps repeat every 12 um), so the grid builder lengthened one M8 strap of
each past the SRAM's edge to the next M9 strap. Rail stacks end under that lengthened strap, and their V8 cuts
stand beside the strap's own 14 by 14 array. In attempt 4 the trial's power script removed, after the grid
builder, the V8 cuts of the rail stacks that end inside an M8 strap of their own net, which the strap's array
already joins to M9 (three stacks a net in this floorplan). The router then left no marker. The grid commands of
attempts 3 and 4 differ from those of 21415d0 in these lines::

  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 12 -offset 4
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M9} -max_columns 3 -cut_pitch 0.078
  ...
  add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 4.4 -pitch 12 -offset 2
  add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

The flow of attempt 4, on the synthesized netlist of 21415d0, gave:

==============================================  ======================  ======================
Figure                                          21415d0 (M7 straps)     attempt 4
==============================================  ======================  ======================
functional setup on the ECO's extraction        -49.9 ps, +8.0 ps       +15.7 ps, nothing to
(before and after the setup ECO)                after the ECO           mend
shift hold on the ECO's extraction, SS / FF     +20.1 / +4.8 ps         +25.4 / +0.3 ps
router markers after detailed route             0                       0
==============================================  ======================  ======================

With M7 free of straps, the router met functional setup on its own, where 21415d0 needed the setup ECO. The
sign-off command judged the layout with ``signoff run --only lvs,parasitics,electrical,power,slack,corners,ir,
drc,routing -j 3`` (after size, placement, grid and macros had passed in an earlier run that the kernel ended
for memory)::

  PASS  lvs, power, parasitics, electrical, corners, routing, drc
  FAIL  ir     0 of 2 items passed
          fail drop/VDD: 15.758 % (at most 3), 110 mV at u_bank0.u_sram_high.u_macro (56.245, 79.512)
          fail drop/VSS: 14.263 % (at most 3), 99.8 mV at u_bank1.u_sram_high.u_macro (133.735, 79.896)
  FAIL  slack  62 of 63 items passed
          fail hold/shift/FF: -0.001703 ns (at least 0), u_channel3.u_command_fifo.storage[1][22]$_DFFE_PP_/QN
               to u_channel3.cmd_addr[17]$_DFFE_PP_/D; 1 of 84904 endpoints miss

Setup came out at +28.2 ps (+8.6 ps on 21415d0), and the deck found nothing beyond the rules that stock blocks
break in its 103 windows, so the three-cut stacks pass the width and area rules. The drop sits at the SRAMs. In the sign-off's node voltages, four SRAMs read 0.590 to 0.614 V on VDD and six
read 77 to 100 mV on VSS, while the others, and all eight on 21415d0, stay within 16 mV of their rail. With M8
straps across the core, each SRAM's M8 straps reached every M9 strap of their net along the die. Over the SRAM
alone they reach only the M9 straps above its 8.36 um width, at most one a net and sometimes none, so the SRAM's
whole current crosses one via array or runs along a lengthened strap. Rails that ended under such a strap, whose
V8 cuts attempt 4 removed, drop with it (0.637 V at x = 50.0 um beside ``u_bank0.u_sram_high``). The hold miss is
a short path inside channel 3's command FIFO that the ECO stage does not see on its own extraction.

The grid of 21415d0 stays, with its M7 straps, and ``power_grid_layers`` stays in ``signoff/pending`` as a miss
after four attempts. A next attempt needs M8 straps that run on past the SRAMs to several M9 straps of each net,
which brings back the grid builder's demand for a layer over the rails that crosses them (attempts 1 and 2). It
could be drawn without the builder: M8 straps across the SRAM row only, joined to every M9 strap, with the rails
reaching M9 as in attempt 3. That has not been tried.

Attempt 5: thin M8 straps over the rails
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A strap that covers one rail of its own net and no other needs no layer that crosses the rails. The rails
alternate between the nets every 0.27 um, so an M8 strap 0.2 um wide (five times the minimum width) centred on a
VDD rail keeps 0.15 um from the M8 pieces of the VSS stacks on the rails beside it, where the kit's manual asks
0.12 um. Such straps run the whole width of the core and cross every M9 strap of their net, which ties the M9
straps together as the 1.6 um straps of 21415d0 did, and the SRAMs' M5 straps join them as before. The grid
builder still stops when M8 is in the core grid (PDN-0179), but it builds the straps as a second grid of the
same voltage domain. The lines that differ from attempt 4::

  add_pdn_connect -grid core -layers {M2 M9} -max_columns 3 -cut_pitch 0.078
  define_pdn_grid -name straps -voltage_domains Core
  add_pdn_stripe -grid straps -layer M8 -width 0.2 -spacing 0.61 -pitch 1.62 -offset 0.27 -starts_with POWER
  add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch 0.114

with the core grid's M8 straps and the SRAM grid's own M8 straps gone, so that each net has a strap on every
third of its rails (93 a net, about a quarter of M8). A loop after the builder removes the V8 cut of each rail
stack that ends inside a strap of its own net (4,435 of them), as in attempt 4, since the strap's own array to
the same M9 strap stands within cut spacing of it.

The pitch was chosen by an estimate of the drop at placement (the router's grid analysis with the sign-off's
resistance per layer and cut, each SRAM at its workload power plus 3 mW as the sign-off takes it, the other
cells by area). On the same placement it gave 2.31% and 1.92% for the grid of 21415d0 and 15.9% and 14.3% for
attempt 4, near the sign-off's figures for both, and 2.48% and 2.26% for a strap on every fifth rail against
1.72% and 1.53% for every third.

The trial ran through the whole flow to the GDS on a synthesis of fe308a2 made on 2026-12-24, at four threads a stage
in place of eight, so its layout is not the one that the committed scripts would give. Global routing ended with
2 tracks short (1 on the release), and detailed routing and the ECO stage without a router marker. The sign-off command judged it
with ``signoff run --only`` in two parts (grid and lvs, then ir, drc, slack, routing and electrical)::

  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  FAIL  slack        62 of 63 items passed
          fail hold/shift/FF: -0.005539 ns (at least 0), u_channel2.u_write_fifo.storage[6][125]$_DFFE_PP_/QN
               to u_channel2.wdata[125]$_DFF_P_/D; 7 of 85005 endpoints miss, by 0.01904 ns in all
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed

==============================================  ======================  ======================
Figure (sign-off command)                       release (M7 straps)     attempt 5
==============================================  ======================  ======================
drop VDD / VSS                                  2.68% / 2.54%           2.91% / 2.18%
worst drop at                                   clkbuf_leaf_348 (126,   clkbuf_leaf_155 (204,
                                                71)                     92)
setup slack, func and capture, SS               +8.6 ps                 +13.4 ps
hold slack, func, SS / FF                       +29.1 / +10.2 ps        +25.2 / +9.2 ps
hold slack, shift, SS / FF                      +17.9 / +3.0 ps         +28.0 / -5.5 ps
DRC beyond stock rules (103 of 512 windows)     0                       0
==============================================  ======================  ======================

The grid on M8 and M9 alone meets the drop limit, with 0.09 points to spare on VDD. The shift hold miss at FF
lies, as in attempt 4, inside a channel's write FIFO on a path that the ECO stage does not see short on its own
extraction. The trial was not adopted as it stood: that needed the hold ECO to reach that path and ``make signoff`` from a
clean checkout (below).
The checks that this partial run left out (exceptions, clocks, the function checks and the own routed checks)
were not run on it. ``power_grid_layers`` stays open until a whole run signs the new grid off.

Attempt 5 signed off
~~~~~~~~~~~~~~~~~~~~

The trial's hold miss came from the ECO stage's extraction, not from the grid. On the trial's layout the ECO
stage read the path into ``u_channel2.wdata[125]`` at +5.7 ps and the sign-off at -5.5 ps. Both timers put the
data at 286.0 to 286.4 ps and differed in the capturing clock (266.7 ps against 277.6 ps). In shift the launching
register takes ``tclk`` through the fclk OCC's mux and the capturing one through the mclk OCC's mux, so the two
share no clock wire past the pin and nothing cancels. With the sign-off's own FF parasitics read in, the
router's timer gave -5.1 ps on that path, so the difference lies in the extraction. The router's extractor put
9.8 fF on the ``tclk`` pin net where OpenROAD's, which the sign-off runs, put 10.4 fF, and 12.6 fF against 15.0 fF
on the leaf net ahead of the mclk OCC's mux.

The ECO stage now writes a DEF of its layout and has OpenROAD extract it with the kit's rules and via
resistances (``flow/extract.tcl``, through ``EXTRACTION`` in the make include), before it picks endpoints and
again after it has mended them. On the trial's DEF that extraction equals the sign-off's FF parasitics line for
line. The grid of attempt 5 came in at 696e38d and the ECO's extraction at 64deef2 and 79de138.

In a fresh worktree of 79de138 with an empty build folder, ``make gds`` ran from 20:55 to 21:40 on 2026-12-24 at
the committed thread counts, and ``make signoff`` followed from 21:43 to 23:55. Global routing ended with 1
track short, and detailed routing and the ECO stage with no router marker. The ECO stage read shift hold at FF at
-5.1 ps, on the trial's path again, and gave 26 pins a delay cell. Its worst register endpoint then read +5.0 ps
(``u_channel1.wmask[5]``), and the sign-off read +4.5 ps on the same endpoints, so the two now agree within
0.6 ps where the old extraction differed by 11 ps. The sign-off ended::

  PASS  lock, size, placement, structure, design, grid, bench, coverage, macros, crossings, equiv, lvs, rtl,
        gatesim, electrical, parasitics, slack, corners, power, drc, mutants, ir, routing, exceptions, clocks,
        constrained, sdc, goals
  FAIL  record       25 of 26 items passed
          fail excepted_endpoints: 27548, recorded as 27628 (within 0.02)
  SIGNOFF FAIL julgoldite_ilc (not signed off): 28 passed; failed: record

The exceptions themselves are those of the release and their check passed. The count of endpoints that they
cover fell by 80 with the netlist of the new layout (its repair and ECO cells), which the record holds to a
narrower band than the other figures. ``make signoff SIGNOFF="signoff run -j 8 --record"`` then ran on the same
build to renew ``signoff.csv`` from 23:56 to 02:25. It ended SIGNOFF PASS, with
28 checks passed and ``record`` not compared, since that run writes the file, and every figure of the table below
came out the same. Its SLVT and routed checks passed again, and make kept the clock report of the first run,
whose inputs had not changed. The last lines of that run::

  PASS  routing      6 of 6 items passed, 8206 s
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS julgoldite_ilc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Because that run wrote the record instead of comparing with it, the next whole run on this layout (the release
run) is the first to hold its figures to the renewed ``signoff.csv``.

The project's own checks in the same target passed: clock trees, SLVT share (16.3% of 156,253 instances) and
``routed-checks`` (OCC pulses 130 of 130, scan flush 16 of 16 chains, four-state check 50 of 50 outputs).
``make handoff`` on the same build passed its 14 items, with the largest port timing difference between the
Liberty views and the timer 0.79 ps and 64 of 64 captures for each OCC. The README's floorplan picture
(``floorplan_units.png``) is drawn from this run's ``final.def``.

==============================================  ======================  ======================
Figure                                          release 0c57ac9         79de138
==============================================  ======================  ======================
power grid layers                               M7, M8, M9              M8, M9
drop VDD / VSS                                  2.68% / 2.54%           2.91% / 2.18%
setup slack, func and capture, SS               +8.6 ps                 +4.0 ps
hold slack, func and capture, SS / FF           +29.1 / +10.2 ps        +25.2 / +9.2 ps
hold slack, shift, SS / FF                      +17.9 / +3.0 ps         +28.0 / +4.5 ps
clock pin slew at TT                            51.5 ps                 41.4 ps
fclk insertion and skew, SS                     341.1 / 48.2 ps         347.8 / 38.4 ps
mclk insertion and skew, SS                     257.7 / 24.7 ps         247.2 / 32.8 ps
capture against functional latency (FF)         12.7 ps                 15.2 ps
workload power, TT (SRAMs)                      134.0 mW (72.4 mW)      133.1 mW (72.4 mW)
SLVT share                                      17.5%                   16.3%
DRC beyond stock rules (103 of 512 windows)     0                       0
==============================================  ======================  ======================

The worst setup path runs from ``ch3_wready`` into ``u_channel3.wmask[12]``, and the worst hold of shift at FF
from ``u_channel3.u_write_fifo.storage[6][108]`` into ``u_channel3.wdata[108]``. The fclk insertion delay is
2.2 ps inside its 350 ps limit here, against 8.9 ps on the release, so it is the figure to watch when the layout
changes again. ``power_grid_layers`` is removed from ``signoff/pending``.

Clock gate clones
-----------------

The tree stage clones each clock gate whose sinks lie more than 30 um apart (``flow/clock_gate_clones.tcl``).
``make clone-equivalence`` makes the same clones on the globally placed netlist and proves the result.

==========  ===================================================  ===========================================
Attempt     Proof                                                Result
==========  ===================================================  ===========================================
1           clones against the RTL, as ``make equivalence``      no verdict after 17 minutes: no relation
            proves the netlist without clones                    found for 2,377 registers of the RTL
2           as 1, with cloned gates allowed                      no verdict, the same 2,377 registers
3           as 1, after the three resets                         no verdict at the end of its one hour
                                                                 budget, no relation found
4           clones against the netlist they were made in,        proved equal in 4 s, register by register,
            register by register, cloned gates allowed           certificate checked
5           as 1, with every clock gate read as the enable of    no verdict after 18 minutes, the same 2,377
            its registers                                        registers
6           as 1, register by register with cloned gates         no verdict after 4 minutes: the registers do
            allowed                                              not pair one to one
==========  ===================================================  ===========================================

Attempts 1 to 3 compare a netlist with 3,283 clones of its clock gates (3,486 gates where it had 203) with the
word-level RTL, and the tool has to find a relation for every register behind them at once. One search process
of attempt 3 was ended by the kernel for memory while other runs shared the machine, and the tool went on without
it. Attempt 4 splits the proof in two. ``make equivalence`` (in CI) proves the globally placed netlist equal to the RTL, and the clones are then proved
equal to that netlist with the registers paired by name. Allowing cloned gates takes a clone and its original
to power up alike, which holds here because a clone takes its original's clock, enable and test enable.

The proof of attempt 4 fails on a broken clone. With the enable of ``u_channel0.u_read_data_gate.u_cell_clone1``
moved to the enable of the write data gate, and, in a second copy, with ``u_channel0.beat_data[100]`` moved from
that clone to a clone of the write data gate, each run ended without a verdict, with the clones unpaired,
and the script failed.

``make clone-equivalence`` now runs attempt 4 and then attempt 1, and fails unless both pass. In a clean clone of
8c23f2d, after CI had built its global placement, it ran from 08:02 to 08:19: attempt 4 proved the clones equal,
attempt 1 ended without a verdict, and the target failed.

Attempts 5 and 6 ran by hand on 2026-12-24, on the clones of the globally placed netlist of fe308a2, each with the
job of ``make equivalence`` and one change (the tool's lines are in ``tools/log_excerpts.rst``). Reading each
clock gate as the enable of its registers should let a clone stand for the same enable as its original, but the
tool still found no relation for the 2,377 registers and counted 3,345 registers of the netlist, the clones'
latches among them, without a partner. Pairing registers by name fails before any search, since synthesis
merges and copies registers of the RTL, so the two sides do not pair one to one even without clones. Neither
change is kept. The direct proof stays a listed miss (``clone_equivalence`` in ``signoff/pending``).
