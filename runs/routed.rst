First routed layout
===================

The route run behind commit 3afc557 took the tuned trees of f293171 through global and detailed routing on M1 to
M7. Detailed routing first left 943 to 1,680 router markers, most where wires dropped onto the SRAM's edge pins from
M5 and the via's M4 reached the macro's own supply straps. A V4 keep-out over the pin column during routing makes
the router enter each pin sideways on M4, the SRAM grid keeps two M5 straps a net 2 um from the long edges, and
the rows stop 2 um from the SRAMs. The route then closed with no marker, fillers included, and the GDS was merged.
The design had grown to 122,722 synthesized cells on a 319 by 160 um die by then.

The sign-off command's slack and electrical checks then ran on that layout with extracted parasitics
(``signoff run --only slack,electrical``, 27 minutes). Neither passes yet::

  setup/func/SS     -0.014807 ns, u_bank2.u_sram_high.u_macro/rdata_out[23] to u_port1.u_r_skid.out_data[218]; 1 of 81683 endpoints
  setup/capture/SS  -0.18503 ns, rst_fabric_n to u_port0.write_fetch_first_beat[2]; 1449 of 81689 endpoints, 106.2 ns in all
  hold/shift/SS     -0.046646 ns, scan_in[0] to u_port0.u_write_queue.g_entry[3].data_held[21]/SI; 44 endpoints
  hold/shift/FF     -0.037978 ns, u_station.station_request to u_region.u_station_request_sync.first_stage; 135 endpoints
  slew/func/SS      111 pins over; worst u_read_tracker1.g_entry[14].u_gate.u_cell/SE 0.4779 ns (at most 0.32)
  port_buffers      22 ports meet logic with no buffer or pad between: ch0_cmd_ready, ch0_wready, ...

==============================  ============
Figure (signoff, extracted)     Value
==============================  ============
setup slack, func, SS / FF      -14.8 ps / +126.3 ps
hold slack, func, SS / FF       +9.5 ps / +0.1 ps
setup slack, capture, SS        -185.0 ps
hold slack, shift, SS / FF      -46.6 ps / -38.0 ps
==============================  ============

What the lines say, read but not yet acted on:

* Capture mode times the reset ports against the fabric clock with the tester's input budget, and 1,449 endpoints
  behind ``rst_fabric_n`` miss. The functional mode bounds the same paths by the domain's period, so the capture
  constraints and the reset's tree need another look.
* Shift-mode hold misses sit on scan inputs next to the port and on the station-to-region handshake, where the ring
  and fabric trees meet on tclk. Hold repair at the tree stage timed func and capture only.
* The slew misses are the test-enable pins of clock gates: ``scan_en`` reaches 203 clock gates through a tree that
  no mode times, since it is held constant in every mode.
* The single functional setup miss is an SRAM read into the R output register, under the SRAM's 10% derate.
* Channel ready inputs drive logic straight from the port; they need input buffers.

Not run on this layout yet: the whole sign-off (gate-level simulation, equivalence with the routed netlist,
crossings, DRC, LVS, power, IR drop), the OCC check and the scan flush on the routed netlist, the clock figures on
extracted wires, the hand-off views.

A first answer to the capture, shift-hold and OCC-tree lines followed in the tree and route stages: the capture
mode joins timing repair as scenes of its own, the OCC control registers go back onto their clock pin instead of
the end of a 15-buffer chain, and the routed design is repaired on extracted wires. By the router's own
extraction that run gave setup +2.7 ps, hold +5.3 ps and no router marker. The sign-off command has not judged
that layout, so the figures above and ``signoff/pending`` still stand for 3afc557.
