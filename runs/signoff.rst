Whole sign-off runs
===================

First whole run, layout of 37d7f33
----------------------------------

The first whole run of the sign-off command judged the routed layout of 37d7f33 from a copy of its files
(``signoff run signoff/julgoldite_ilc.toml -D layout=<copy> -j 2``). Two cores were all the machine could spare
beside the flow, and after 78 minutes the run was killed for memory while a slack and electrical run of the next
layout went on beside it. Its drc, gatesim, mutants, routing, clocks, sdc, constrained, exceptions, goals and
record checks had not reported by then. What it did report::

  PASS  size, design, structure, placement, lvs, grid, crossings, coverage, macros, bench, parasitics, corners
  FAIL  equiv   16 of 40448 registers' next states differ from the synthesised netlist: u_bank2.pair_error[11],
                u_bank2.read_error, u_map0.g_lane[1].match_region[6], ...
  FAIL  rtl     the same 16 registers differ from the RTL
  ERROR power   the workload test=workload fails on the final netlist
  ERROR ir      (needs the power run)
  OPEN  electrical  slew/*: 105 clock-gate SE pins over 0.32 ns; port_buffers: 22 channel ready inputs
  FAIL  slack   hold/shift/SS -47.6 ps (scan_in[0] to a write queue register's SI), TT -37.2 ps, FF -34.0 ps

.. list-table:: Extracted slack of that layout, worst endpoint of each mode and corner
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +18.5 ps
     - +138.0 ps
     - +14.0 ps
     - +3.9 ps
   * - capture
     - +18.5 ps
     - +138.0 ps
     - +14.0 ps
     - +3.9 ps
   * - shift
     - +649 ps
     - +763 ps
     - -47.6 ps
     - -34.0 ps

The capture scenes and the repair on extracted wires of 37d7f33 closed the two setup misses of 3afc557
(func -14.8 ps, capture -185 ps).

*Equivalence.* The 16 registers came in pairs. A cone comparison of synth.v and final.v showed, for example,
``u_region.migration_base[8]`` reading ``u_port1.u_read_queue.fetch_data[21]`` in place of
``u_region.g_descriptor[6].value_held[65]``, and ``fetch_data[21]`` was the new last register of chain 0 after
the scan reorder. The reorder walked back from each scan output through buffers and moved the input of the first
buffer it met onto the new last register. Where repair had buffered the old last register's output and that
buffer also fed logic, the logic followed the new register. The bench failures of the power run and the
gate-level runs on the final netlist are the same fault. The reorder now hands over only a pin whose way to the
port carries the chain alone (6718e6e). The project's own checks could not have caught this: the scan flush
follows only scan paths, and the four-state run touches few registers.

*DRC.* Nine of the 103 windows that the deck runs had finished. Besides rules that stock blocks break too, they
showed M4.W.5 and M5.W.5 (wrong-way jogs narrower than 44 nm), GCUT.AUX.1 among filler and decap cells of mixed
flavours, V1.M2.EN.2 and M2.A.1, two to twelve of each in a window.

Second whole run, layout of 6ab98da
-----------------------------------

The second whole run judged the routed layout of 6ab98da from a copy of its files
(``signoff run signoff/julgoldite_ilc.toml -D layout=<copy> -j 3 --record``), with nothing else of the sign-off
command beside it. It took 4 hours 45 minutes, most of it in the exception audit of shift mode at SS
(about 3 hours on one core), and wrote its figures to ``runs/signoff.csv``. The layout has the scan reorder fix, the test-mode gates on the scan outputs,
buffers at every switching port, a scan enable tree repaired on routed estimates and the hold repair in shift
(``closing.rst``)::

  PASS  size, placement, structure, design, grid, equiv, macros, lvs, bench, rtl, power, coverage, parasitics,
        electrical (19 of 19), corners, gatesim (24 of 24), routing, mutants (27 of 30 and 18 of 20)
  FAIL  crossings  qualified/...: u_station.g_region*, u_channel*.cmd_valid: matches no crossing
  FAIL  ir         drop/VSS: 4.3249 % (at most 3), 30.3 mV at clkbuf_leaf_9__040960_ (22.734, 79.38)
  OPEN  slack      hold/shift/SS -0.009178 ns, scan_in[4] to u_port0.g_slot[0].data_held[1]/SI; FF -0.011376 ns
  FAIL  drc        rule/M6.W.2: 1 at (209.05, 90.32); rule/V6.S.1-2-3: 3 at (209.05, 89.56)
  FAIL  clocks     slew/func/TT: 82.141 ps (at most 60), u_channel0.u_write_fifo.u_write_gray_sync.first_stage[3]/CLK;
                   29 of 40446 pins over (the same in shift and capture)
  PASS  exceptions, constrained, sdc, goals (4 of 4)
  SIGNOFF FAIL julgoldite_ilc (not signed off): 23 passed; failed: crossings, ir, drc, clocks; open: slack

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func and capture, SS / FF
     - +13.1 ps / +121.5 ps
   * - hold slack, func and capture, SS / FF
     - +21.5 ps / +4.1 ps
   * - hold slack, shift, SS / FF
     - -9.2 ps / -11.4 ps
   * - power on the workload run (typical corner)
     - 122.3 mW, of it 72.4 mW in the SRAM views and 14.2 mW in the clock trees
   * - clock pin slew at TT, worst
     - 82.1 ps (limit 60), 29 pins
   * - DRC markers beyond the stock rules
     - 4 (105,185 in stock rules, not judged)

*IR drop.* The drop on VSS peaked at 30.3 mV (4.32%) at a clock buffer at (22.7, 79.4) um, in the west band
where the clock roots and the OCCs sit, and VSS had 18 supply pins against 24 for VDD. The flow placed the VDD
bumps 25 um and the VSS bumps 50 um inside the core on a 50 um pitch, so the west 50 um of the core had no
ground bump, and the worst VSS drop of each 40 um column fell from 30.3 mV at the west edge to 13 mV at the
east. The bumps now stand every 40 um for each net, the two nets staggered by 20 um and the array centered on
the core (c2fc3c9). On a trial layout with that array the sign-off's power and IR checks
(``--only power,ir``) gave:

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD drop
     - VSS drop
   * - 50 um, starting 25 and 50 um inside the core (6ab98da)
     - under 3%
     - 4.32% (30.3 mV)
   * - 40 um, centered (trial layout)
     - 2.20% (15.4 mV, at an SRAM)
     - 2.13% (14.9 mV, at a clock buffer)

The trial drew the edge rows' pins 0.2 um past the ends of the M9 straps, which the router's checker showed as
22 "port not drawn" markers. With the pins cut to the straps (c2fc3c9) the route closed with no marker, but the
shift hold on that layout misses by 5.2 ps at FF after the ECO stage, by the router's own extraction. The whole
sign-off has not run on the layout of c2fc3c9.

*DRC.* The deck ran on 103 of the die's 512 windows. Beyond the rules that stock blocks break too (105,185
markers in 16 rules, not judged), it found one M6.W.2 and three V6.S.1-2-3 markers at one spot, (209.0, 89.6) um,
where the SRAM grid's M5 straps meet the M8 straps over a macro. The M4.W.5, M5.W.5, GCUT.AUX.1, V1.M2.EN.2 and
M2.A.1 markers that the first run's windows showed did not come back on this layout.

*Shift hold.* The four endpoints behind ``scan_in[4]`` missed by up to 11.4 ps at FF. The ECO stage of e8d79d8
puts delay cells on them on the routed database, and the slack check on that layout gave +13.5 ps at SS and
+4.7 ps at FF in shift (``signoff run --only slack,electrical``, ``closing.rst``). The whole run has not been
repeated on that layout.

*Clock slew.* 29 clock pins, the worst a synchronizer stage of channel 0's write FIFO, see 82.1 ps at the typical
corner against the kit's 60 ps. The cause has not been read from the tree yet.

*Crossings.* The qualified entry still named ``u_station.g_region*`` and ``u_channel*.cmd_valid``, which only the
miswired netlist of the first run showed as crossing sources, and the check failed for names that match nothing.
The entry is corrected in 7fb67f1.

Not judged by the sign-off command and run separately on this layout: the clock figures on extracted wires
(``make clock-report CLOCK_STAGE=final``: fclk insertion 378.6 ps at SS against 350 ps, mclk 343.0 ps, skew 53.9
and 66.0 ps, capture within 15.6 ps of functional), ``make routed-checks`` (OCC pulses 130 of 130, scan flush 16 of
16 chains, four-state 50 of 50 outputs known) and the SLVT share (16.5%).
