Whole sign-off run from a clean checkout (21415d0)
==================================================

``make signoff`` ran once in a fresh clone of 21415d0 whose build folder was an empty link into a cache folder,
with no other flow folder beside it. The flow took every stage from synthesis to the GDS, ECO included, in 32
minutes (03:22 to 03:54 on 2026-12-24). The sign-off command then ran on eight cores for 2 hours 8 minutes, and
the project's own checks followed. The whole target ended at 06:02.

The layout is the one of 9503dc0, rebuilt. The ECO stage logged the same figures as that layout did (functional
setup on its extraction -49.9 ps before and +8.0 ps after, shift hold +20.1 ps at SS and +4.8 ps at FF, no router
marker), and the floorplan and clock tree pictures drawn from the new ``final.def`` equal the committed ones byte
for byte. So the picture below (``make picture-routed``) shows the layout of this run, as did
``floorplan_units.png`` (``make picture-floorplan``, in the README) until it was drawn again from the layout of
79de138.

.. image:: routed_clock_trees.png
   :width: 640
   :alt: routed clock trees of 21415d0 over the eight SRAMs

The routed clock trees of 21415d0 over the eight SRAMs.

Verdict
-------

::

  PASS  lock, size, placement, design, structure, grid, bench, macros, coverage, equiv, crossings, lvs, rtl,
        gatesim, parasitics, electrical, power, slack, corners, drc, ir, mutants, routing, exceptions, clocks,
        constrained, sdc, goals
  FAIL  record       21 of 26 items passed, 0 s
          fail cell_area_um2: 27787, recorded as 26962 (within 539)
          fail excepted_endpoints: 27628, recorded as 26820 (within 0.02)
          fail power_mw: 133.97, recorded as 122.33 (within 2.45)
          fail timed_endpoints: 2.5905e+05, recorded as 2.4921e+05 (within 4.98e+03)
          fail wire_length_um: 2.4376e+06, recorded as 2.379e+06 (within 4.76e+04)
  SIGNOFF FAIL julgoldite_ilc (not signed off): 28 passed; failed: record

Every check that judges the design passed. The one failure is the record check: ``runs/signoff.csv`` still held
the figures of the second whole run (layout of 6ab98da), and since then the clock gate clones, the stronger
leaves, the ECO buffers and the new clock pin positions have added cells, wire and clock power. The third whole
run, which would have renewed the file, had not ended. ``signoff run --only
placement,constrained,exceptions,power,routing --record`` on the same layout renews the five figures (see
*Record renewed* below). The pending rows ``power_grid_layers`` and ``clone_equivalence`` are own items and do not
enter the verdict.

The own checks after the sign-off all passed: the clock report (``clock trees: PASS``), the SLVT share (17.5% of
156,289 instances) and the routed checks (OCC pulses 130 of 130, scan flush 16 of 16 chains, four-state check 50
of 50 outputs). ``make handoff`` on the same layout passed its 14 items, with the largest port timing difference
0.76 ps and the OCC table at 64 of 64 captures for each OCC. CI on 21415d0 (``.ci/run`` in a clean clone, empty
HOME) passed 9 of 9 in 19 minutes 32 seconds.

Figures against the README
--------------------------

The README's figures came from the ``--only`` run and the own checks on 9503dc0, from the third whole run and from
CI on 6db6284. This run gives:

==============================================  ======================  ======================
Figure                                          README before           this run
==============================================  ======================  ======================
setup slack, func and capture, SS               +8.6 ps                 +8.6 ps
hold slack, func and capture, SS / FF           +29.1 / +10.2 ps        +29.1 / +10.2 ps
hold slack, shift, SS / FF                      +17.9 / +3.0 ps         +17.9 / +3.0 ps
IR drop VDD / VSS                               2.68% / 2.54%           2.68% / 2.54%
DRC beyond stock rules (103 of 512 windows)     0                       0
clock pin slew at TT                            51.5 ps                 51.5 ps
fclk insertion, latest sink, SS                 340.9 ps                341.1 ps
fclk skew, SS                                   48.0 ps                 48.2 ps
mclk insertion and skew, SS                     257.7 / 24.7 ps         257.7 / 24.7 ps
capture against functional latency              12.7 ps                 12.7 ps
mutants, whole draw / control draw              27 of 30 / 18 of 20     27 of 30 / 18 of 20
RTL coverage, lines / branches                  99.7% / 99.2%           99.7% / 99.2%
workload power                                  not given               134.0 mW
CI time                                         20 min 20 s             19 min 32 s
==============================================  ======================  ======================

The only timing figures that moved are the fclk insertion and skew of the project's clock report, by 0.2 ps,
on a layout that is otherwise the same. The report extracts the wires in its own session, and we have not traced
where the 0.2 ps come from. The mutant figures use the RTL and the bench of 21415d0, before the migrate run's new
check (``bench.rst``).

Record renewed
--------------

``signoff run signoff/julgoldite_ilc.toml -j 8 --only placement,constrained,exceptions,power,routing --record``
ran on the same layout from 06:10 to 08:07 and passed its five checks::

  PASS  placement, power, exceptions, constrained, routing
  SIGNOFF PARTIAL julgoldite_ilc (not signed off): 5 passed; not applicable: record

It rewrote the five figures of ``signoff.csv`` (cell area 27,787 um2, excepted endpoints 27,628, workload power
133.97 mW, timed endpoints 259,046, wire length 2,437,570 um). The slack figures in the file are still those of
6ab98da (setup +13.1 ps, hold -11.4 ps); this run's +8.6 ps and +3.0 ps lie within their 2% of the period, so the
record check passes them. A whole run has not been made since the renewal.

Not run
-------

``signoff run --release`` has not been run on this layout. The release bars fail on an open item, and the
pending list still holds ``power_grid_layers`` and ``clone_equivalence`` (``grid_and_clone_proofs.rst``).
