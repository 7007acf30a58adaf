Runs
====

One line for each run that decided something. Timing is at the slow corner with 5% variation and the
specification's uncertainty. Before the clock tree the clocks are ideal, so hold figures there only show
that no path is short by itself.

=====================  =======  ==================  ========  ========  =======  ========  ========  ======  ======
Run                    Commit   Stage reached       fclk WNS  mclk WNS  TNS      Hold      Overflow  DRC     Area
=====================  =======  ==================  ========  ========  =======  ========  ========  ======  ======
`first placement`_     92ec9fa  detailed placement  -285 ps   +69 ps    -365 ns  -4.5 ps   0         --      21,053
`pipelined requests`_  7689004  detailed placement  +18 ps    +49 ps    0        -0.1 ps   0         --      21,863
`first tree`_          ebde221  clock tree          -76 ps    +9 ps     -1.2 ns  +5.8 ps   --        --      --
`trees tuned`_         f293171  detailed route      +1.9 ps   +42 ps    0        +3.6 ps   0         1,680   23,187
`first routed`_        3afc557  detailed route      -14.8 ps  --        --       -46.6 ps  --        0       --
`port buffers`_        f284ff4  detailed route      +15.1 ps  --        --       -0.2 ps   0         0       --
`scan enable tree`_    6ab98da  detailed route      +13.1 ps  --        --       -11.4 ps  0         0       --
`shift hold ECO`_      e8d79d8  routed ECO          +13.1 ps  --        --       +4.1 ps   0         0       --
`first whole run`_     37d7f33  whole sign-off      +18.5 ps  --        --       -47.6 ps  --        --      --
`second whole run`_    6ab98da  whole sign-off      +13.1 ps  --        --       -11.4 ps  --        4       --
`SRAM clock twins`_    9108781  layout sign-off     -16.9 ps  --        --       +2.0 ps   0         0       --
`wide trunk wires`_    --       detailed route      --        --        --       --        0         2       --
`SRAM grid straps`_    c6c6eb1  layout sign-off     +7.8 ps   --        --       +1.5 ps   0         2       --
`third whole run`_     0951b3e  whole sign-off      +20.0 ps  --        --       +4.7 ps   2         --      --
`gate clones`_         9503dc0  layout sign-off     +8.6 ps   --        --       +3.0 ps   1         0       --
`clean checkout`_      21415d0  whole sign-off      +8.6 ps   --        --       +3.0 ps   1         0       --
`grid on M8 and M9`_   --       layout sign-off     +28.2 ps  --        --       -1.7 ps   1         0       --
`release run`_         0c57ac9  whole sign-off      +8.6 ps   --        --       +3.0 ps   1         0       --
`replaced machine`_    fe308a2  whole sign-off      +8.6 ps   --        --       +3.0 ps   1         0       --
`thin M8 straps`_      --       layout sign-off     +13.4 ps  --        --       -5.5 ps   2         0       --
`M8 grid signed off`_  79de138  whole sign-off      +4.0 ps   --        --       +4.5 ps   1         0       --
`release 1.1`_         ddac0ba  whole sign-off      +4.0 ps   --        --       +4.5 ps   1         0       --
`capture in bench`_    85835e6  whole, stopped      --        --        --       --        --        --      --
`release 1.2`_         0e4471a  whole sign-off      +4.0 ps   --        --       +4.5 ps   1         0       --
`mended RTL`_          3d1abe2  routed, slack       +9.2 ps   -16.5 ps  --       --        5         0       23,519
`ECO margin 2 ps`_     9c7c766  whole, failed       --        --        --       --        5         0       23,519
`crossing entry`_      0525300  whole, stopped      --        --        --       --        5         0       23,519
`frozen outline`_      9cc7bc7  whole, unfinished   +8.9 ps   +43.4 ps  --       +5.3 ps   4         0       23,519
`row-end copies`_      b58cb07  detailed route      +4.5 ps   --        --       +10.0 ps  15        73,836  23,601
`row-end straps`_      4099ebc  whole sign-off      +0.9 ps   +36.5 ps  --       +2.4 ps   1         0       23,601
`tree bound 70 ps`_    34c1269  routed ECO          +4.4 ps   --        --       +3.5 ps   2         0       23,601
`slew at SRAM pins`_   34c1269  whole, failed       +8.2 ps   --        --       +2.9 ps   2         0       23,601
`SRAM leaf room`_      fbb9c50  routed ECO          +5.2 ps   --        --       +2.0 ps   1         0       23,601
=====================  =======  ==================  ========  ========  =======  ========  ========  ======  ======

Area is the synthesized cell area with the eight SRAMs, in um2. Overflow is the router's global-route overflow
at placement, or at the global route once there is one. Behind the tree, WNS and hold are those of the global
route, and DRC is the count of the router's own markers after detailed routing. The routed runs from 3afc557 on give
the sign-off command's extracted figures instead: the worst setup slack of the functional mode at SS (one figure for
both fast clocks) and the worst hold of any mode, and for the whole sign-off runs DRC is the count of the deck's
markers beyond the rules that stock blocks break too (the first whole run did not reach the deck). A layout
sign-off is ``signoff run --only`` with every check that reads the layout but ``exceptions``. The wide trunk wires
were a trial on the tree of 9108781 that was not committed, and its DRC figure is the router's. From 0951b3e on,
overflow is the count of tracks short in the last report of the global route stage. The grid on M8 and M9 was a
trial on the synthesized netlist of 21415d0 that was not committed. Its DRC figure is the router's, and it was judged
by ``signoff run --only`` without clocks, exceptions and the function checks. The thin M8 straps were a trial of the same kind on a
synthesis of fe308a2, at four threads a stage, judged by ``signoff run --only`` with grid, lvs, ir, drc, slack,
routing and electrical, and its overflow figure is that of its global route stage. The run of 79de138 is
``make signoff`` in a fresh worktree, whose grid is that of the thin M8 straps. The release runs of 85835e6 and
0e4471a read the build of 79de138, and the first was stopped after its gate-level check failed on the
capture run of the main bench. The first row of 34c1269 gives the flow's own figures on extracted wires after its
ECO stage, setup in the functional mode and hold in shift, and the second those of its whole sign-off run, which
failed on the clock pin slew at TT alone. The row of fbb9c50 gives the flow's own figures, as the first.

RTL freeze
----------

The RTL was frozen at commit 134bc1d, and the runs from 3afc557 to release 1.2 used it on a die of 318.6 by
159.3 um. It was reopened for the six faults of ``rtl_mends.rst``, and the runs from 3d1abe2 on use the mended
RTL. Later RTL changes need a reason from a report, a review or a failing test.

.. _first placement: placement.rst#first-placement
.. _pipelined requests: placement.rst#pipelined-requests
.. _first tree: clock_tree.rst#first-tree-run
.. _trees tuned: clock_tree.rst#result
.. _first routed: routed.rst
.. _port buffers: closing.rst
.. _scan enable tree: closing.rst
.. _shift hold ECO: closing.rst
.. _first whole run: signoff.rst#first-whole-run-layout-of-37d7f33
.. _second whole run: signoff.rst#second-whole-run-layout-of-6ab98da
.. _SRAM clock twins: grid_and_clock_pins.rst
.. _wide trunk wires: grid_and_clock_pins.rst#causes-and-fixes
.. _SRAM grid straps: grid_and_clock_pins.rst#results
.. _third whole run: gate_clones.rst#third-whole-run
.. _gate clones: gate_clones.rst
.. _clean checkout: clean_checkout.rst
.. _grid on M8 and M9: grid_and_clone_proofs.rst#power-grid
.. _release run: release.rst
.. _replaced machine: release.rst#rebuilt-on-a-replaced-machine
.. _thin M8 straps: grid_and_clone_proofs.rst#attempt-5-thin-m8-straps-over-the-rails
.. _M8 grid signed off: grid_and_clone_proofs.rst#attempt-5-signed-off
.. _release 1.1: release_1_1.rst
.. _capture in bench: bench.rst#capture-run-in-the-main-bench
.. _release 1.2: release_1_2.rst
.. _mended RTL: rtl_mends.rst#layout
.. _ECO margin 2 ps: rtl_mends.rst#layout
.. _crossing entry: rtl_mends.rst#layout
.. _frozen outline: rtl_mends.rst#sign-off
.. _row-end copies: row_end_straps.rst#layout
.. _row-end straps: row_end_straps.rst#sign-off
.. _tree bound 70 ps: row_end_straps.rst#layout-of-34c1269
.. _slew at SRAM pins: sram_leaves.rst#sign-off-of-34c1269
.. _SRAM leaf room: sram_leaves.rst#layout-of-fbb9c50
