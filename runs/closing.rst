Closing the routed layout's sign-off misses
===========================================

The sign-off command's slack and electrical checks on the first routed layout (3afc557, ``routed.rst``) left six
misses. Each was traced to its cause in the flow and fixed there. The layout was rebuilt from the stage that
changed and judged again by the same checks on extracted wires (``signoff run --only slack,electrical``, about
28 minutes with three sessions at a time). Three such runs decided the fixes below.

Causes and fixes
----------------

*Scan enable slew.* ``scan_en`` is held by case analysis in every mode, so neither repair nor the timer sees a
slew on its tree, and the sizing of later stages shrank buffers that no timing needed. A first fix kept the tree
from placement as it was, and made things worse (3,416 pins over 0.32 ns at SS), because that tree had been sized
on the placement estimate, which put its long nets at a third of their routed slew (0.15 against 0.53 ns at one
scan flop). The global-route stage now repairs the tree on the routed estimates with the case lifted and a 10%
slew margin, and marks its buffers and inverters so that the repairs that follow leave them alone. The router's
extraction then gave 0.28 ns at the worst SE pin.

*Port buffers.* Every input that switches drives one buffer of its own (BUFx4f in SLVT, kept from repair), added
at placement for the 1,147 inputs that lacked one. The check also reads outputs and clock ports: an output driven
by logic gets a buffer at its pin (the 16 scan output gates and ``fab0_arready``), and the five OCC control
registers at each fast clock port sit behind a buffer of their own, so that the port meets only its OCC gate and
that buffer. The gate stays on the port, so the tree's insertion is unchanged.

*Hold in shift.* In shift every scan flop and the ring domain run on tclk, so the scan inputs, the chain links and
the station handshake become paths of one clock with a hold check, which the repair sessions do not time. A new
stage behind the tree (``flow/shift_hold.tcl``) loads the shift constraints alone at both corners and repairs hold
there (688 cells, -42.6 to +10.0 ps at the tree). Routing and the repairs behind it took up to 22 ps of that back
on four endpoints, so an ECO stage on the routed database (``flow/eco.tcl``) loads the shift constraints alone on
extracted wires and puts a delay cell where each path within 5 ps of a miss enters its last cell. On the second
layout that took seven HB2 cells and 14 rerouted nets, and shift hold went from -8.5 to +16.0 ps at SS. Note that
the port budgets take the mean clock arrival when the constraints are read, so this stage reads them after the
extracted wires. Read before, its hold figures were up to 60 ps away from the sign-off's.

*Hold at FF, functional.* One fabric write data input missed by 0.2 ps at FF on the sign-off's extraction with 5
ps in hand on the router's. The routed repair now aims for 10 ps.

*Setup.* The capture and functional setup misses of 3afc557 were gone once capture joined the repair scenes and
the routed design was repaired on extracted wires (37d7f33). The worst setup paths are now the fabric valid
inputs into the slot clock gates of each port (``fab0_wvalid`` to ``u_port0.g_slot[*].u_slot_gate``): 445 ps of
input delay, six gates of logic and a gate clock that arrives about 120 ps ahead of the registers behind it.

*Scan outputs and the reorder.* The last flop of most chains has no reset, so ``scan_out`` was unknown after
reset in functional mode. An AND2 with ``test_mode`` now sits at each scan output. The whole sign-off of 37d7f33
also found 16 registers reading the wrong source: the reorder after the tree handed the chain's way out to the
new last register at the first buffer it met, and where that buffer also fed logic, the logic followed. The
handover is now made only where the way out carries the chain alone. The equivalence check proves the netlists
of the tree stage and of the routed layouts equal to the RTL (37 to 50 s), and gave no proof for the routed
netlist of 37d7f33 (exit 2 after 16 minutes).

Results
-------

The last two layouts of this work, as the sign-off command judged them::

  6ab98da  PASS electrical (19 of 21 items; the other two are open rows that no longer fail)
           FAIL hold/shift/SS: -0.009178 ns, scan_in[4] to u_port0.g_slot[0].data_held[1]$_DFF_P_/SI
           FAIL hold/shift/FF: -0.011376 ns, same path; 4 of 81688 endpoints miss
  e8d79d8  PASS electrical (19 of 19 items)
           slack: every setup, hold, recovery, pulse width and period item of every mode and corner passes;
           the one open row left (hold/shift/*) no longer fails
           figures: setup_slack_ns=0.013051 hold_slack_ns=0.004144

=================================  ==============  ==============  ==============
Sign-off figure (extracted)        3afc557         6ab98da         e8d79d8
=================================  ==============  ==============  ==============
setup, func and capture SS         -14.8 ps        +13.1 ps        +13.1 ps
hold, func and capture FF          +0.1 ps         +4.1 ps         +4.1 ps
hold, shift SS / FF                -46.6 / -38.0   -9.2 / -11.4    +13.5 / +4.7
slew, pins over 0.32 ns at SS      111             0               0
ports meeting logic                22              0               0
=================================  ==============  ==============  ==============

The first layout of this work (f284ff4) had setup +15.1 ps and hold -0.2 ps at FF, but 3,416 slew misses and
19 ports meeting logic. The routed netlists of 6ab98da and e8d79d8 pass the OCC, scan flush and four-state
checks (130, 16 and 50 of as many) and the equivalence check, and route with no router marker. The SLVT share
is 16.5%.

Open and not checked
--------------------

The fclk insertion delay misses its limit: 324.6 to 378.6 ps at SS on the extracted wires of 6ab98da (``make
clock-report CLOCK_STAGE=final``, limit 350, unchanged by the ECO), at registers behind the slot clock gates, whose trees take three levels of
buffers. The mclk insertion is 343.0 ps. Skew (53.9 and 66.0 ps) and the capture difference (15.6 ps) pass. At
the tree stage the placement estimate puts the same sinks 27 ps earlier, so the tree stage must aim below 323 ps.

Not run on these layouts: the rest of the sign-off (gate-level simulation, DRC, LVS, power and IR drop among
others), and the hand-off views.
