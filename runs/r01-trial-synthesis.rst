R01: trial synthesis and the column count
=========================================

The tile was synthesized at the slow corner (1.08 V, 125 C) and 7.5 ns with
the flow's synthesis script, which keeps every register under its RTL name,
at each column count the specification allows. The RTL was that of commit
``6c8ed7b``. Cells include the tie cells of the scan outputs and the clock
gates, and no scan swap.

.. list-table::
   :header-rows: 1

   * - Columns
     - Cells
     - Flip-flops
     - Area (um2)
     - Worst slack (ns)
   * - 6
     - 16,364
     - 3,601
     - 295,495
     - +0.64
   * - 7
     - 18,583
     - 4,030
     - 333,296
     - +0.76
   * - 8
     - 20,901
     - 4,459
     - 371,519
     - +0.69
   * - 9
     - 23,031
     - 4,888
     - 409,119
     - +0.37
   * - 10
     - 25,434
     - 5,317
     - 447,664
     - +0.67

The plan's estimate was about 18,000 cells and 4,500 flip-flops a tile. At
8 columns the tile comes out 16% over in cells, mostly in the operand
selects (about 4,700 ``a22oi`` cells), while the flip-flop estimate held.
Seven columns give 18,583 cells, the count nearest the estimate, so
``COLUMNS`` is set to 7. The record stays at 160 bits in five SRAMs, the
candidates become 7 and the input beat 216 bits. Throughput and latency do
not change.

The top at 8 columns came to 11,711 cells (2,482 registers, 548,282 um2
with the six SRAMs), against the estimate of 12,000.

Not checked here: timing beyond the synthesis estimate, and the top at 7
columns, which R03 records.
