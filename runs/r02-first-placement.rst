R02: first placement of both levels at 8 columns
================================================

Both levels were taken from synthesis through scan swap, grid, global
placement with chains stitched by location, repair and detailed placement
(commit ``6c8ed7b``, 8 columns, ideal clocks, the platform's placement
parasitics, slow corner). The top was timed against views of the placed
tile, which has no clock tree yet.

The tile core was first sized from the scanned cell area at 58%. Placement
repair then added 3,979 buffers, and the placed tile stood at 60.5%, above
the specification's 58%, before any tree or hold buffer. The core is now
grown by 8% over the scanned netlist: 4.4% measured here for repair and
3.6% allowed for the tree and hold repair. The floorplan check holds the
placed tile to 58% less the tree's share (56.0 +- 2 points).

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Cells placed
     - Cell area (um2)
     - Utilization
     - WNS (ns)
     - TNS (ns)
   * - tile, first
     - 1162.56 x 646.38
     - 23,777
     - 454,866
     - 60.5%
     - +1.082
     - 0
   * - tile, core grown
     - 1209.12 x 672.84
     - 23,747
     - 455,153
     - 55.9%
     - +0.918
     - 0
   * - top
     - 3184.80 x 1580.04
     - 16,573
     - 288,845 (and 3,409,798 of macros)
     - 17.8% beside the macros
     - +0.218
     - 0

The tile's worst paths are the recovery checks of the released core reset
(``rst_n`` into the sequencer's control registers, 4.5 ns of the budget
outside the tile). The worst register path is the exchange step, from a
column control register through the operand select and the saturating
adder into an element register. At the top the worst path runs from the
configuration state into the feeder's masked group sums, and the running
merge of the sort network follows at +0.47 ns.

Not checked here: the clock tree, routing and hold, and the spine's
congestion, whose 272 um height comes from a track count.
