Clock trees of the full design
==============================

The trees are built by ``make cts`` on the placed design and measured by ``make clock-report``, which times
every register and SRAM clock pin in the functional and capture modes at SS and FF and holds the result to the
specification's limits (``checks/clock_tree_report.py``). A sink's latency is taken midway between its early and
late arrival, so the 5% derates drop out, and counts from the clock port. Wires are the placement estimates,
with clock wire at M5's resistance. Timing is at SS for setup and at SS and FF for hold.

First tree run
--------------

The first run, on the RTL of ebde221 with a first draft of the tree stage, used LVT buffers from BUFx8 to BUFx24, a skew bound of 50 ps and the RTL's clock gates as they
came (ICGx1, RVT). It missed insertion by far, and the port budgets that follow the tree cost 32,000 hold
buffers::

  [INFO CTS-0901]  Latency 408.1 - 444.3 ps, skew 36.2 ps, largest slew at a register 37.6 ps, wire 201033 um
  [INFO CTS-0901]  Latency 373.1 - 388.0 ps, skew 14.8 ps, largest slew at a register 31.9 ps, wire 5019 um
  [INFO RSZ-0046] Found 25040 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 31984 hold buffers.
  [INFO DPL-0009] Utilization: 68.0%

At SS the fabric sinks lay between 394 and 436 ps and the memory sinks between 367 and 428 ps, counted here from
the driver in front of the port (about 16 ps more than the figures below). The ring registers saw tclk in
capture 182 ps later than rclk in the functional mode.

Causes and fixes
----------------

*Insertion.* The clock pins sit at the middle of the west edge and the farthest registers 300 um east, so the
tree has about ten stages, and the LVT buffers are slow at SS. The tree now uses SLVT buffers. The design's
203 clock gates are swapped to ICGx4 in SLVT, and the two OCC gates to the SLVT flavour of their own size. The
root buffer that the tree builder puts on each clock port drove only the OCC and its five control registers, so
its loads go back onto the port. Together these took the latest fabric sink from 436 to 340 ps.

*Hold at the input ports.* With the port budgets at the mean arrival and no hold time of their own, every
register behind an input needs the variation of the whole tree on top (5% early and late on about 330 ps). The
write buffers put sixteen registers behind each data pin, and hold repair padded them one by one. The tree stage
now puts delay cells on the port itself until its worst register meets hold, for ports with 100 ps of setup
slack to spare (1,567 cells on 864 ports), and leaves the rest to hold repair.

*Hold on the scan chains.* Most of the remaining endpoints were shifts from one register to the next in a chain,
stitched by place before the tree. Two neighbours on different leaf nets share only the top of the tree, and the
variation on the rest broke hold at FF by up to 26 ps. ``flow/scan_reorder.tcl`` reorders each chain after the
tree so that the registers of a leaf net stand together (35,732 scan inputs moved, 61 to 443 leaf groups a
chain). It also removed 8,834 buffers that repair had put on the old scan links.

*Capture.* The tree builder times tclk to each mux for shift, so tclk reached the ring clock mux late. Delay
cells ahead of the mux's rclk input bring both to the same arrival, and the ring registers see one latency in
both modes.

*SRAM clock pins.* They are taken off their nets before the tree and joined afterwards to the leaf net of the
earliest of the twenty ungated registers of their clock nearest the pin. The nearest ungated mclk registers lie
30 to 70 um from the write clock pins, since the bank's write side is gated, so these pins are the latest mclk
sinks and set its skew.

Result
------

At the tree stage of f293171, the run that the routing record uses (``make clock-report`` passes)::

  ss: capture against functional latency, largest difference 11.4 ps at u_station.u_unit_request_sync.second_stage$_DFF_P_/CLK
  ff: capture against functional latency, largest difference 10.3 ps at u_station.station_message[97]$_DFFE_PP_/CLK
  corner clock  sinks SRAMs  earliest    latest    skew  latest sink
  ss     fclk   37118     8     305.6     340.4    34.8  u_read_tracker1.g_entry[8].fields[43]$_DFF_P_/CLK
  ss     mclk    2321     8     244.4     311.6    67.2  u_bank0.u_sram_low.u_macro/wclk
  ss     rclk    1023     0     334.5     353.1    18.5  u_station.g_region[5].channel_base[18]$_DFF_P_/CLK
  ff     fclk   37118     8     194.9     230.8    35.9  u_port0.g_slot[4].data_held[217]$_DFF_P_/CLK
  ff     mclk    2321     8     157.0     221.7    64.7  u_bank0.u_sram_low.u_macro/wclk
  ff     rclk    1023     0     191.4     206.9    15.5  u_station.g_region[5].channel_base[18]$_DFF_P_/CLK
  clock trees: PASS

==========================================  ==================  ==================
Figure (SS unless named)                    first tree run      tree stage now
==========================================  ==================  ==================
fclk latest sink                            420 ps              340 ps
fclk skew                                   42 ps               35 ps
mclk latest sink                            412 ps              312 ps
mclk skew                                   61 ps               67 ps
capture against functional, worst sink      182 ps              11 ps
hold buffers at the tree stage              31,984              2,700 and 1,567 port cells
utilization after the tree                  68.0%               61.9%
WNS, hold after the tree                    -76 ps, +5.8 ps     +4.9 ps, +4.8 ps
==========================================  ==================  ==================

The first run's latencies are given here less the 16 ps of the port driver, to compare with the check's figures.

The check fails when it cannot run or a limit is missed. It was seen to fail on a folder without tables
(``FAIL: [Errno 2] No such file or directory``) and on a capture table with one fabric register moved 40 ps
(``FAIL: ss: capture latency 40.0 ps from functional at u_fclk_occ.pulse_count[0]...``).

Not checked yet: the latencies on extracted wires of the routed design, and hold in shift mode between the
three trees, which the tree builder balances through the tclk arrival at each mux but no run has timed.
