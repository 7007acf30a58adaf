SRAM clock pins on crowded leaves
=================================

The whole sign-off run on the layout of 34c1269, the first with the tree builder's skew bound at 70 ps, failed
one item, the slew at register clock pins at TT. Every other check passed, among them setup and hold in all
three modes at both corners.

Sign-off of 34c1269
-------------------

``signoff run signoff/julgoldite_ilc.toml -j 10 --record`` read the layout that ``make gds`` had built at
34c1269, in a checkout of f9b82d9, whose commits after 34c1269 change only documents. It ran from 10:22 to 14:36
on 2026-12-26 (4 hours 14 minutes), with CI in a clean clone beside it for the first hour. Its verdict::

  FAIL  clocks       24 of 27 items passed, 14715 s
          fail slew/func/TT: 69.352 ps (at most 60), u_channel1.u_write_fifo.storage[2][33]$_DFFE_PP_/CLK; 74 of 40595 pins over
          fail slew/shift/TT: 69.352 ps (at most 60), u_channel1.u_write_fifo.storage[2][33]$_DFFE_PP_/CLK; 74 of 40595 pins over
          fail slew/capture/TT: 69.352 ps (at most 60), u_channel1.u_write_fifo.storage[2][33]$_DFFE_PP_/CLK; 74 of 40595 pins over
  SIGNOFF FAIL julgoldite_ilc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==============================  ==============================
Figure                             row-end straps (4099ebc)        tree bound 70 ps (34c1269)
=================================  ==============================  ==============================
setup, func and capture, SS        +0.9 ps                         +8.2 ps
hold, func and capture, SS, FF     +25.6 ps, +9.7 ps               +27.7 ps, +10.1 ps
hold, shift, SS, FF                +27.7 ps, +2.4 ps               +13.8 ps, +2.9 ps
clock pin slew at TT               45.8 ps                         69.4 ps (74 pins over 60 ps)
port skew, fclk and mclk at SS     --                              17.4 ps, 13.4 ps
static drop, VDD, VSS              1.76%, 1.70%                    2.00%, 2.04%
workload power                     134 mW                          134 mW
gate-level runs                    24 of 24                        24 of 24
mutants, whole and control draw    27 of 30, 19 of 20              27 of 30, 19 of 20
=================================  ==============================  ==============================

The worst setup path now runs from ``fab0_awlen[1]`` into port 0's write queue, and the worst shift hold path
at FF from ``scan_in[4]`` into a write slot of port 0.

Cause
-----

A scratch timing session on the routed database with the run's TT parasitics found the 74 pins on two leaf nets,
each driven by a BUFx24::

  clknet_leaf_411  62 registers, u_bank2.u_sram_high and u_sram_low rclk  69.3 ps
  clknet_leaf_405  64 registers, u_bank1.u_sram_high rclk                 69.4 ps

The clock tree stage hangs each SRAM read clock pin on the leaf of a register near it, the one of the twenty
nearest whose clock comes earliest, and takes that leaf's buffer two sizes up. A read clock pin weighs about
25 fF, as much as some fifty registers. With the skew bound at 70 ps the tree builder made other leaves, and the
earliest neighbours of both read pins of bank 2 lay on the same leaf of 62 registers, and that of bank 1's upper
SRAM on a leaf of 64. The buffer was at its largest size already. The third crowded leaf, of bank 0's lower
SRAM with 64 registers, reached 56.1 ps. On leaf 411 the two read clock pins give 50 fF of the net's
99.6 fF. The same session read 60.5 ps at the clock pin of one clock gate (``u_channel0.u_read_data_gate``), whose
leaf buffer stands some 40 um east of its loads. The sign-off's item counts register clock pins only, and this
fix leaves that gate as it is.

Fix
---

An SRAM clock pin now joins only a leaf that drives at most 40 registers and no other SRAM pin, choosing among
the twenty nearest such registers within 15 um once one is found (fbb9c50). On the layout of 34c1269 such
registers lie 2.5 to 11.7 um from each read clock pin. Leaves of 28 to 34 registers that took one read clock pin
in that layout reached 32.2 to 39.5 ps at TT.

Layout of fbb9c50
-----------------

``make gds`` at fbb9c50 started again at the clock tree stage from the placement of 34c1269. The SRAM read clock
pins joined leaves of 23 to 40 registers, 5.6 to 13.4 um from their neighbours, one pin a leaf. The tree builder
gave the same trees (its report is unchanged), and the setup slack on placement wires behind them was -16.5 ps
against -43.4 ps. Global route ended with an overflow of 1 and setup at +2.2 ps, and detailed routing with no marker. On extracted
wires the routed setup was -4.4 ps and the setup ECO took it to +5.2 ps. Shift hold at FF was -2.4 ps, and 14
delay cells took it to +2.0 ps.

A scratch timing session with the TT libraries on the ECO stage's extracted wires read at most 45.3 ps at a
register clock pin, on a leaf without an SRAM pin, and 60.7 ps at the clock gate named above.

============================================  ==============================  ==============================
Figure                                        34c1269                         fbb9c50
============================================  ==============================  ==============================
setup after the tree (placement wires, SS)    -43.4 ps                        -16.5 ps
global route: setup, overflow                 +0.1 ps, 2                      +2.2 ps, 1
routed setup, before and after the ECO        -4.6 ps, +4.4 ps                -4.4 ps, +5.2 ps
shift hold at FF, before and after the ECO    +1.5 ps, +3.5 ps                -2.4 ps, +2.0 ps
register clock pin slew at TT                 69.4 ps (sign-off)              45.3 ps (scratch session)
fclk insertion, skew at SS                    333.5 ps, 35.3 ps               335.0 ps, 36.6 ps
mclk insertion, skew at SS                    253.3 ps, 35.4 ps               256.4 ps, 40.5 ps
capture against functional latency (SS, FF)   8.7 ps, 6.8 ps                  8.1 ps, 7.2 ps
SLVT share of instances                       15.1% of 163,048                15.1% of 162,752
OCC pulses, scan flush, four-state outputs    130, 16, 50 of as many          130, 16, 50 of as many
hand-off checks, largest port difference      14 of 14, 0.56 ps               14 of 14, 0.61 ps
============================================  ==============================  ==============================

No whole sign-off run has read this layout. ``signoff run --only clocks`` on it, started at 15:20, was stopped
at 16:02 without a verdict, since that check also waits for the exception audits, which take about three hours.
