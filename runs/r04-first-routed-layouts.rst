R04: both levels routed to GDS
==============================

The flow was extended from placement through the clock tree, repair with
the constraints read again after the tree, global and detailed routing,
antenna repair, a post-route repair stage on the extracted wires, fill and
the GDS merge (commit ``77769e8``, 7 columns, 8 threads). ``make tile`` takes
about 45 s from synthesis and ``make core`` about 50 s.

Five changes decided the result:

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - Tile: a buffer on every port before the tree
     - sign-off's port buffer item failed on 361 ports
     - 252 input and 112 output buffers, electrical passes 19 of 19
   * - Tile: Metal2 reduction at global route (8 columns)
     - 0.65: 59 gcell edges over capacity
     - 0.5: none; with the port buffers 0.4 was needed (8 edges), and at
       7 columns 3 edges remain over the reduced capacity with free tracks
   * - Top: ``scan_en`` and ``test_mode`` left free in the flow
     - ``shift`` setup -0.785 ns on 64 endpoints (``ring_rst_n`` into the
       status segment)
     - every slack item passes
   * - Top: post-route repair on extracted wires
     - 8 slew misses, worst 3.199 ns against 2.507 ns, on a net of
       1,556 um that ran round the FIFO SRAM for a span of 166 um
     - no slew miss in the flow or at sign-off
   * - Top: a buffer beside each SRAM clock pin, hold repair after routing
     - SRAM clock-pin slew 0.93 ns against 0.60; hold -0.105 ns slow,
       -0.027 ns fast
     - hold +0.227 ns slow, +0.103 ns fast

Figures from the flow's own reports at the end of the run (both corners
loaded, extracted wires, propagated clocks):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (no fill)
     - Cell area (um2)
     - Utilization
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
     - Router markers
     - Antennas
   * - tile
     - 22,586
     - 427,683
     - 58.4%
     - +0.883 / +2.031
     - +0.245 / +0.071
     - 0
     - 0
   * - top
     - 17,791
     - 297,286 (and 3,333,398 of macros)
     - 18.6% beside the macros
     - +0.612 / +2.841
     - +0.227 / +0.103
     - 0
     - 0

The tile's clock tree puts ``clk`` at 1.33 to 1.69 ns and ``ring_clk`` at
0.72 to 0.73 ns. The top places 1,342 antenna diodes beside the tiles'
inputs, since the tile's abstract carries no antenna figures.

Not checked here: the stricter antenna deck on the top's GDS, and the
spine's congestion beyond the three and six gcell edges over the reduced
capacity that global routing leaves at the tile and the top.
