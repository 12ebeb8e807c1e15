R06: first whole sign-off of the top
====================================

``signoff run signoff/ctp_core.toml`` ran on the routed top of R04 with the
tile's views and its R05 report (commit ``a5dbbb8``) in 18 minutes at 8
jobs, most of it in DRC, which ran beside the other checks. It ended ``SIGNOFF FAIL``: 27 checks passed,
``equiv`` and ``rtl`` failed, and ``levels`` stayed open with the tile.

::

   ERROR rtl          error run: [[inserted]] ports: u_tile0/scan_in[4] matches no port of the final netlist
   ERROR equiv        error run: [[inserted]] ports: u_tile0/scan_in[4] matches no port of the final netlist
   PASS  slack        45 of 45 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 1050 s
   PASS  mutants      2 of 2 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF FAIL ctp_core (not signed off): 27 passed; failed: equiv, rtl; open: levels

The top's ``ring_clk`` chain is stitched in at layout between ``scan_in[20]``
and tile 0's ring chain, so that tile pin is driven by a flip-flop in the
layout and by the port in the RTL. An earlier run had failed ``equiv`` and
``rtl`` on that macro pin. Listing the pin among the inserted ports is
refused, since only ports may stand there, so the pin is now held at 0 in
the functional comparison, where no tile register reads it. With that
change ``equiv`` and ``rtl`` passed 6 of 6 each in a run of their own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner
     - +0.605 ns
   * - Hold slack
     - +0.097 ns
   * - Die, core
     - 4.973 mm2, 4.934 mm2
   * - Cell area (without the tiles and SRAMs)
     - 297,290 um2
   * - Power on the workload
     - 75.1 mW
   * - Latency spread
     - 0 cycles (goal 0)
   * - Mutants at the top
     - 29 of 30 and 18 of 20

The top's IR drop and clock figures are in R07, the run on the final
configuration.
