R03: both levels placed at 7 columns
====================================

After the column count moved to 7 (R01), both levels were taken through
placement again with the same scripts (commit ``ea79336`` with the flow's
working copy of that hour, 4 threads, ideal clocks, slow corner). The tile
core follows from the scanned cell area with the 8% growth allowance, and
the die from two tile widths, the 20.16 um channel, the 820 um east block,
two tile heights and the 272.16 um spine.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis cells
     - Placed cells
     - Cell area (um2)
     - Core (um)
     - Utilization
     - WNS (ns)
   * - tile, 8 columns (R02)
     - 20,901
     - 23,747
     - 455,153
     - 1209.12 x 672.84
     - 55.9%
     - +0.918
   * - tile, 7 columns
     - 18,583
     - 21,109
     - 409,744
     - 1146.72 x 638.82
     - 55.9%
     - +1.240
   * - top, 8 columns (R02)
     - 11,711
     - 16,573
     - 288,845
     - 3184.80 x 1580.04
     - 17.8%
     - +0.218
   * - top, 7 columns
     - 11,445
     - 16,088
     - 286,185
     - 3153.12 x 1564.92
     - 17.9%
     - +0.600

The die is 3162.72 x 1572.48 um (aspect 2.01) and the tile 1156.32 x
646.38 um. The whole block places 100,524 cells (four tiles and the top),
against the plan's 84,000: the top's repair buffers on the spine and the
tiles' operand selects account for most of the difference. The worst
paths at both levels are recovery checks of the released core reset; the
worst register path of the top now ends in the configuration's status
capture. Both levels are within 5% of the period (-0.375 ns) with
margin at placement.

Not checked here: the clock tree, routing, hold, and parasitics from
extraction.
