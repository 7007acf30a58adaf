===================================
Julgoldite-ILC integration notes
===================================

Julgoldite-ILC is delivered as one hard block for the SoC top. Its die is a 2:1 rectangle of 318.6 by 159.3 um,
with the fabric pins on the north edge, the channel pins on the south edge, and the ring, clock, reset and test
pins on the west edge. The east edge has no pins. The block routes its signals on M1 to M7 and carries its power
straps on M8 and M9, with its supply pins on M9. This note lists what the chip has to provide and connect. The
behaviour at the pins is specified in the interface document (*Julgoldite-ILC interface*).

Pins
====

The signal pins are 2,864 in all: 1,444 on the north edge (port 0 in the west half, port 1 in the east half),
1,276 on the south edge (channels 0 to 3 from west to east) and 144 on the west edge. North and south pins
alternate between M5 and M7, and west pins between M4 and M6. The table below is generated from the routed DEF,
so it gives the pins as built. Positions are pin centres, measured from the die's lower left corner.

.. include:: pins.rst

Clocks
======

.. list-table:: Clock pins
   :header-rows: 1
   :widths: 12 18 70

   * - Pin
     - Frequency
     - Source and requirements
   * - ``fclk``
     - 1.125 GHz
     - Fabric PLL output, the clock of the fabric masters on ``fab0_*`` and ``fab1_*``.
   * - ``mclk``
     - 1.066 GHz
     - Memory PLL output at the LPDDR5X command clock rate, the clock of the four channel controllers.
   * - ``rclk``
     - 200 MHz
     - Configuration ring clock.
   * - ``tclk``
     - 100 MHz
     - Tester clock for scan shift and for the ring domain in capture. It may stop in functional mode.

The four clocks are asynchronous to each other and the block assumes no phase relation between them. The PLL
clocks go to the pins directly, because each fast clock passes through an OCC inside the block. The specification
allows at most 350 ps from each clock pin to the farthest flop or SRAM pin, with at most 80 ps of skew within
``fclk`` and within ``mclk``. ``fclk`` enters at y = 125.7 um, level with the fabric band, ``mclk`` at y = 33.6 um,
level with the channel band, and ``rclk`` and ``tclk`` at the middle of the west edge. The chip's tree balances the
fabric and channel logic on its side against the insertion delay given in the block's timing views:

.. list-table:: Clock latency to the latest sink, routed layout of 79de138 built by ``make signoff`` in a fresh worktree (``make clock-report CLOCK_STAGE=final``)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - SS
     - FF
     - Skew at SS
   * - ``fclk``
     - 347.8 ps
     - 232.3 ps
     - 38.4 ps
   * - ``mclk``
     - 247.2 ps
     - 171.0 ps
     - 32.8 ps
   * - ``rclk``
     - 352.6 ps
     - 205.0 ps
     - 13.9 ps

Resets
======

``rst_fabric_n``, ``rst_memory_n`` and ``rst_ring_n`` are active low and may be asserted and released at any time,
asynchronously to all clocks. Each must stay asserted for at least 40 ns while all clocks run. They can be used
one at a time:

* ``rst_fabric_n`` goes with the reset of the fabric masters on both ports, which lose the responses owed to them.
* ``rst_memory_n`` must also reset the four channel controllers, which share it.
* ``rst_ring_n`` goes with the reset of the configuration ring.

A memory reset alone can lose posted writes that were already acknowledged. Software that needs its data after a
memory reset has to write them again. In test mode the block's reset synchronizers pass the pin levels through,
so the test controller drives the resets directly.

Parameters
==========

The block is hardened with the default parameters. A change needs a new run of the whole flow.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 24 12 64

   * - Parameter
     - Default
     - Use
   * - ``RING_STATION``
     - 1
     - Station number on the configuration ring. It must differ from the numbers of all other stations on the
       ring.
   * - ``OUTSTANDING_READS``
     - 16
     - Read tracker entries per fabric port, from 12 to 20. Fewer entries cost read rate (0.81 beats per cycle
       in the workload run with the master holding itself to 12 reads in flight), and more entries cost area.

Fabric ports
============

``fab0_*`` connects to the fabric's port for the west half of the north edge and ``fab1_*`` to the east half, each
grouped AW, W, B, AR, R from west to east. Both are AXI4 slave ports on ``fclk`` with registers at the pins. The
block budgets 445 ps of input delay and 400 ps of output delay for the fabric side. The masters must not expect
``EXOKAY``, since exclusive accesses are answered ``OKAY``. No master may hold ``RREADY`` low until a transfer on
the other port completes, because its unread data can hold up the other port's reads to the same banks.

Channel ports
=============

``chN_*`` connects to channel controller N, with channels 0 to 3 from west to east on the south edge. The ports run
on ``mclk`` with registers at the pins, and the block budgets 375 ps each way for the controller side. The
controller must meet the rules of the interface document's section *Requirements on the channel controller*. A
stock controller most often needs changes for two of them. It must take read commands past a write that waits
for its data, and it must accept a write command before its data.

Configuration ring
==================

``ring_in_*`` comes from the previous station and ``ring_out_*`` goes to the next. Each packet spends one ``rclk``
cycle in the block, whether it is passed on or answered. The block budgets 2.0 ns each way on the ring. During a
ring reset and in the three ``rclk`` cycles after it the block may drop the packets that reach it, so the ring
master sends nothing while ``rst_ring_n`` is asserted or in the three ``rclk`` cycles after it rises.

Software brings the block up by writing the region registers and polling ``STATUS.sync_busy`` until it reads 0.
All regions are disabled after reset, and fabric accesses get ``DECERR`` until then.

Scan and OCC
============

.. list-table:: Test pins
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - Connection
   * - ``test_mode``
     - From the chip's test controller. 0 in functional mode.
   * - ``scan_en``
     - From the test controller. 0 in functional mode.
   * - ``test_domain``
     - Selects the fast domain that captures: 0 ``fclk``, 1 ``mclk``.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Sixteen scan chains, each within one clock domain, shifted on ``tclk``.

The chains are in the scan-inserted netlist of the hand-off. The OCC control flops are not on any chain.

In capture the tester fires one fast domain per pattern. It keeps ``tclk`` low while ``scan_en`` changes and waits
at least 20 PLL periods between the fall and the rise of ``scan_en``, in which the selected OCC gives two pulses
at the PLL rate. Patterns for the ring domain pulse ``tclk`` in capture. Paths between ``fclk`` and ``mclk`` are
not tested at speed, because only one fast domain fires per pattern.

Power
=====

The block's grid has M1 and M2 rails, M8 straps of 0.2 um over every third rail of each net and M9 straps of
1.6 um every 12 um for each net, and it is fed at points that stand for the chip's bumps: a 16 um supply pin on
M9 every 40 um for each net. The rails reach M9 through via stacks at every M9 strap of their net. The block
keeps its static IR drop within 3% on each rail, counting each SRAM at 3 mW. That is the block's share, and the
drop of the chip's grid adds to it. The 3 mW per SRAM rests on a typical-only SRAM model and is an estimate. In
the whole sign-off run on 79de138 the workload of the testbench drew 133.1 mW at TT, 72.4 mW of it in the SRAMs,
and the worst static drop was 2.91% on VDD and 2.18% on VSS.

Hand-off views
==============

``make handoff`` writes the hand-off of the routed layout in the run folder ``FLOW`` to the folder ``HANDOFF``
(``build/handoff`` by default). It depends on ``make gds``, so a layout whose scripts have changed is built
again first. Each corner and each mode has its own session of the router's timer, and the
constraints are read after the extracted wires, so that the port budgets take the mean clock arrival of the
routed trees.

.. list-table:: Hand-off files
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content and use
   * - ``julgoldite_ilc.gds``
     - Layout of the block with the standard cells merged in. The kit's SRAM model has no layout, so the eight
       macro cells are empty in the GDS and the chip merge supplies the memory layout.
   * - ``julgoldite_ilc.odb``
     - The routed database as it left the ECO stage, for ECOs and for timing the block in the router.
   * - ``julgoldite_ilc.lef``
     - Abstract for the chip floorplan and route: the outline, every signal pin on its layer and position,
       ``VDD`` and ``VSS`` as pins on their M8 and M9 straps, and obstructions over the die on M1 to M7. The
       chip can route on M8 and M9 between the straps.
   * - ``julgoldite_ilc_ss.lib``, ``julgoldite_ilc_ff.lib``
     - Timing model at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C), written from the functional constraints
       without the ports' driving cell. The model leaves the clock uncertainty to the chip's constraints, and
       its clock-to-output arcs carry no derate, which the chip's timer applies to them.
   * - ``julgoldite_ilc.v``
     - The routed, scan-inserted Verilog netlist.
   * - ``julgoldite_ilc_scan_chains.tsv``
     - The 16 scan chains with scan input, scan output, length, clock domain and first and last register, traced
       through the netlist and held to the chain list of the clock tree stage.
   * - ``julgoldite_ilc_ss.spef``, ``julgoldite_ilc_ff.spef``
     - Parasitics of the routed block. The kit's extraction rules have one process corner, so both files carry
       the same values.
   * - ``julgoldite_ilc_func.sdc``, ``julgoldite_ilc_shift.sdc``, ``julgoldite_ilc_capture.sdc``
     - Constraints of each mode, written out whole. They source no other file and name no path, and each port
       budget refers to the register clock pin nearest the mean arrival of its clock.
   * - ``occ_results.rst``, ``occ_results.tsv``
     - The OCC pulse results on the hand-off netlist.
   * - ``manifest.txt``
     - The sha256 of every file above, the commit whose scripts wrote them (marked ``-dirty`` for a changed
       tree) and the run folder with the date of its ``final.def``.

The subfolder ``work`` holds the session logs, the abstract as the router wrote it and the constraints the timing
models were written from. It is not part of the hand-off.

The target ends with ``checks/handoff_check.py``, which holds the views once against the layout and fails on any
mismatch, missing file or unparsed line. It compares the LEF's size, pins, pin layers and positions with the
DEF, its supply pins with the M8 and M9 straps of the DEF and its obstructions with the die. It checks the ports
and pins of both Liberty files and SPEF files against the DEF, the absence of ``set_driving_cell`` from the
constraints of the models, the commands, clocks, case analysis and named objects of each SDC, the chain list,
the OCC table and the manifest. A timer session reads ``final.odb`` with the SS parasitics and the hand-off's
functional SDC and measures setup and hold at five inputs and clock-to-output at five outputs, one of each in
every domain. The SS Liberty, read at zero slew and at the SDC's load, must agree within 2 ps. Its tables carry
two decimals and are read between load points by linear interpolation, while a real mismatch, such as the
driving cell left in or the uncertainty counted twice, moves an arc by 8 ps or more.

The model writes its setup and hold tables with every output loaded to its own ``max_capacitance``, since they
must hold for any load the chip may put there. An output's load changes the slew of the register behind it, and
that slew reaches the paths of the ready and valid inputs. The timer therefore takes the inputs at these limits
and the outputs at the SDC's load. On the layout of 9cc7bc7, with the SDC's 4 fF on every output, the timer put
the setup of ``ch0_cmd_ready`` 3.88 ps below the Liberty at every clock transition from 0 to 80 ps. At the limits
the two agree, and the item passed with 0.56 ps as its largest difference. A copy of that SS Liberty with the
setup of ``ch0_cmd_ready`` at zero slew moved by 5 ps failed it (208.56 ps against the timer's 203.56 ps).

On the layout of 79de138 all 14 items passed, and the largest difference was 0.79 ps (0.76 ps on the release
0c57ac9, 21415d0 and 9503dc0). On the earlier
layout of c6c6eb1 a copy of the hand-off with one pin (``fab0_awvalid``) taken out of the LEF failed in the LEF item (2865 pins against 2866) and in the
manifest.

The check does not compare the FF Liberty with the timer, time the shift and capture constraints or arcs
beyond the ten ports, and it does not check the GDS or the database beyond their sameness with the run's files.
The GDS has its own checks in the sign-off run.

OCC results
-----------

The hand-off requires exactly two full-period pulses per capture and no clipped pulse over 64 phase offsets of
``tclk``, in zero-delay simulation of the routed netlist. A phase shorter than half the PLL period less 1 ps
counts as clipped. ``make handoff`` runs ``checks/occ_check.py`` on the hand-off netlist and writes the table.
On the layout of 79de138 it gave (130 passed, 0 failed), as it had on the release 0c57ac9, 21415d0, 9503dc0 and
c6c6eb1:

.. list-table:: OCC capture pulses over 64 tclk phases, routed netlist of 79de138
   :header-rows: 1
   :widths: 16 12 12 12 34 14

   * - OCC
     - phases run
     - captures
     - pulses seen
     - shortest pulse
     - result
   * - ``u_fclk_occ``
     - 64
     - 64 of 64
     - 128
     - 444.45 ps high (0.50 fclk period)
     - pass
   * - ``u_mclk_occ``
     - 64
     - 64 of 64
     - 128
     - 469.05 ps high (0.50 mclk period)
     - pass

A capture counts when its OCC gives two pulses one PLL period apart, the other OCC none, and no phase of either
output is clipped. The pulses seen are the rising edges at the OCC's output in all 128 capture windows, so 128
is expected, and the shortest pulse is the shortest high phase among them. The result also needs the functional
window, in which the output follows its PLL clock.

The check fails on a netlist whose pulse counter is broken. In a copy of the routed netlist of c6c6eb1 with the D
input of
``u_fclk_occ.pulse_count[0]`` tied low, made and checked with::

    sed "/u_fclk_occ\.pulse_count\[0\]/{n;s/\.D(\w*)/.D(1'b0)/}" build/flow7/final.v \
      > build/handoff_dev/occ_mutant/final.v
    python3 checks/occ_check.py --top --netlist build/handoff_dev/occ_mutant/final.v \
      --build build/handoff_dev/occ_mutant/occ --table build/handoff_dev/occ_mutant/occ_results

the counter stays at zero and the gate stays open for the whole capture window. The ``u_fclk_occ`` row reads 0
of 64 captures with 1968 pulses (30 or 31 in each capture, and clipped phases in 32 captures, where ``scan_en``
rises under the running clock) and FAIL, and the check ends with 66 passed, 64 failed.

Open items
==========

The figures in this note are those of release 1.2 (0e4471a, tag ``v1.2``), the layout of 79de138, whose grid
lies on M8 and M9 alone. The RTL has since been mended (``runs/rtl_mends.rst``), and the layout of the mended RTL
keeps the same outline and pins but has not yet been signed off, so no hand-off view of it is given here. It was signed off by ``make signoff`` in a fresh worktree and by the release run of the
sign-off command (``runs/release_1_2.rst``). Release 1.1 (ddac0ba) has the same layout and the same views but
for the commit that the manifest names, with an earlier testbench. Release 1.0 (0c57ac9) differs in its grid, which also has sparse M7
straps (0.544 um every 12 um for each net), and in the figures that ``runs/release.rst`` gives. These items stay
open, and the clone proof also stands in ``signoff/pending`` of the repository:

.. list-table:: Open items
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - fclk insertion delay
     - 347.8 ps at SS, 2.2 ps inside the 350 ps limit, where release 1.0 had 341.1 ps.
   * - clock gate clone proof
     - Our direct proof of the clones against the RTL has no verdict. The clones are proved against the netlist
       they were made in, and the sign-off's equivalence checks passed on the routed netlist.
   * - SRAM model
     - Timing, power and IR drop of the SRAMs rest on a typical-only model and are estimates.

Building
========

The build runs from a clean checkout with the installed tools. ``tools/README.rst`` says which tool runs each
step and their versions. All results go to ``build/``, which is not committed.

.. list-table:: Make targets
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``make synth``
     - Synthesized netlist.
   * - ``make floorplan``
     - Floorplan with pins, macros, taps, power grid and scan flops.
   * - ``make place``
     - Placement through detailed placement, with the timing report and the layout picture.
   * - ``make ci-flow``
     - Synthesis through global placement, as CI runs it.
   * - ``make equivalence``
     - Equivalence of the last netlist of that flow with the RTL.
   * - ``make floorplan-check``
     - The placed design and the flow settings held against the floorplan and scan targets.
   * - ``make four-state``
     - Four-state simulation of the RTL (or of a netlist given as ``FOUR_STATE_NETLIST``) in which no control
       output may be unknown after the resets.
   * - ``make scan-flush``
     - A pattern shifted through all 16 scan chains of the globally placed netlist (or ``SCAN_NETLIST``).
   * - ``make routed-checks``
     - The OCC pulse check, the scan flush and the four-state check on the routed netlist.
   * - ``make picture-routed``
     - A picture of the routed layout's clock trees over the SRAMs.
   * - ``make model``
     - The protocol models, with the expected verdict of each fixed and unfixed model.
   * - ``make test``
     - The checks that CI runs, in order, ending with a line of passed and failed counts.
   * - ``make handoff``
     - The hand-off views of the routed layout in ``FLOW``, with the OCC results, the manifest and the hand-off
       check.
   * - ``make signoff``
     - Every level rebuilt from a clean checkout to GDS, then the sign-off run and the project's own checks.

``make route`` and ``make gds`` give the routed database and the GDS, and ``make clock-report
CLOCK_STAGE=final`` measures the clock trees on the extracted wires.
