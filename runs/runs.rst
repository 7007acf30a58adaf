Runs
====

One line for each run that decided something. Timing is at the slow corner with 5% variation and the
specification's uncertainty. Before the clock tree the clocks are ideal, so hold figures there only show
that no path is short by itself.

======================  ==========  ==================  ========  ========  =========  ======  ========  =====  =========
Run                     Commit      Stage reached       fclk WNS  mclk WNS  TNS        Hold    Overflow  DRC    Area
======================  ==========  ==================  ========  ========  =========  ======  ========  =====  =========
`first placement`_      92ec9fa     detailed placement  -285 ps   +69 ps    -365 ns    -4.5 ps 0         --     21,053
`pipelined requests`_   7689004     detailed placement  +18 ps    +49 ps    0          -0.1 ps 0         --     21,863
======================  ==========  ==================  ========  ========  =========  ======  ========  =====  =========

Area is the synthesized cell area with the eight SRAMs, in um2. Overflow is the router's global-route overflow
at placement. DRC is open until the design is routed.

.. _first placement: placement.rst#first-placement
.. _pipelined requests: placement.rst#pipelined-requests
