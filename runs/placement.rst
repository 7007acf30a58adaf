Placement of the full design
============================

Both runs started from a clean checkout and ran ``make ci-flow``, the equivalence target and ``make place``.
Timing is at the slow corner with ideal clocks, 5% variation on cells and nets, 10% on the SRAMs, the
specification's uncertainty, scan flops and clock gates in place.

First placement
---------------

At 92ec9fa synthesis gave 116,301 cells, 35,360 registers and 21,053 um2 with the SRAMs, so the core at 56%
came out at 304 by 152 um instead of the planned 233 by 117. The write movers missed the fabric clock by far,
each mover's staging data steered by the job heads of all four::

  fclk: worst slack -284.9 ps
    u_map0          -284.9 ps  u_port0.u_write_queue.fetch[0] -> u_map0.g_lane[1].match_region[7]
    u_write_mover0  -270.5 ps  u_write_mover3.job_head[1] -> u_write_mover0.staging_data[216]
    u_bank2         -227.1 ps  u_region.copy_page[3] -> u_bank2.space_fabric[7]
    u_read_tracker1 -221.7 ps  u_read_tracker1.second[7] -> u_read_tracker1.data_complete[7]
  mclk: worst slack 68.6 ps

The request side was then pipelined in the RTL: a two-stage crossbar, movers with registered jobs, request
queues with a registered head, and the mapping in four stages. The reset bound in the constraints was also made
to follow the domain it ends in, after a reset port that reaches the ring domain in test mode missed the fabric
period by 164 ps in shift and capture.

Pipelined requests
------------------

At 7689004 the same flow meets the placement targets (fclk no worse than -44 ps, mclk no worse than -47 ps):

======================================  ===================================
Figure                                  Value
======================================  ===================================
synthesized cells, registers            115,706, 37,375
synthesized area with SRAMs             21,863 um2 (SRAMs 2,247 um2)
die, core                               309.42 x 154.71 um, 43,935 um2
starting utilization                    56.1% (cells after the scan swap and SRAMs)
placed instances, utilization           148,968 with 3,755 taps, 60.4%
SLVT share of instances                 7.0%
scan chains                             fclk 14 of 2,430 or 2,431 flops, mclk 1 of 2,304, rclk 1 of 1,021
WNS fclk, mclk, rclk (func)             +18.4 ps, +48.7 ps, +1,462.8 ps, TNS 0
WNS capture, shift                      +10.0 ps, +700.0 ps
global route                            50.3% of tracks, no overflow
======================================  ===================================

The closest fabric paths are in the mapping and the merge::

  fclk: worst slack 18.4 ps
    u_map1           18.4 ps  u_port1.u_write_queue.fetch_data[21] -> u_map1.g_lane[1].match_region[6]
    u_map0           20.2 ps  u_port0.u_read_queue.fetch_data[20] -> u_map0.g_lane[0].match_region[7]
    u_bank3          23.4 ps  u_merge_xbar.u_copy.channel[1] -> u_bank3.read_error
    u_read_tracker1  23.8 ps  u_read_tracker1.second[14] -> u_read_tracker1.data_complete[14]
    u_merge_xbar     24.7 ps  u_read_tracker0.g_entry[14].fields[29] -> u_merge_xbar.g_port[0]...u_lane.next[0]
  mclk: worst slack 48.7 ps
    u_channel3       48.7 ps  ch3_cmd_ready -> u_channel3.tag_count[6]

The router's global route has no overflow, but it warns that 37.4% of the die asks for more than detailed
routing can fill, the tightest spot at 138% near (201.8, 80.9) um. ``placement_density.png``
shows the placement density with the SRAM pairs in the middle band. Equivalence of the globally placed netlist
with the RTL passed with ``scan_en`` held low, and the early sign-off passed its constraint and tap checks in
all three modes.

Not checked yet: the clock tree (insertion delay and skew), hold after the tree, routing and DRC, IR drop, and
the OCC pulses on a netlist. The congestion warning has to be settled by the first detailed route.
