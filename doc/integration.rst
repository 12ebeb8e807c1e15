Integration notes
=================

``ctp_core`` is delivered as a hard macro for the level-0 trigger ASIC. It
contains four placed copies of the hardened ``ctp_tile`` and six SRAMs, and
it needs one supply, two clocks and two resets. The port list and the
behaviour at the ports are in :doc:`interface`.

Views
-----

``make core`` builds the views of the macro under ``build/ctp_core`` from a
clean checkout, and ``make tile`` those of the tile, which the top needs
first.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - the layout, with the tiles' and the SRAMs' cells merged in
   * - LEF
     - the abstract for placement at the chip level
   * - Liberty at the slow, typical and fast corners
     - timing of the macro at the chip level, each written alone
   * - Verilog netlist
     - gate-level simulation and equivalence at the chip level
   * - SPEF
     - the macro's own parasitics, for flat timing
   * - SDC, one for each mode
     - the budgets that the macro was closed against

The figures that each view rests on, and the checks that were and were not
run on them, are in the run records (``runs/``). Figures that rest on the
SRAMs' own Liberty are estimates wherever only a typical view exists.

Placement at the chip level
---------------------------

The tower inputs are on the west edge at the height of the spine, the
result and readout ports on the east edge, the accept and ring ports on
the north edge above the east block, and the clocks, resets and scan ports
on the south edge. The receivers should adjoin the west edge, since the
tower input leaves only 3.0 ns outside the macro. The serializers may sit
across the die, since the result port leaves 3.75 ns.

The macro's power pins are its TopMetal2 straps. Signals use Metal1 to
TopMetal1 inside it, so the chip can route over it only on TopMetal2. The
static IR drop inside the macro is held to 1.5% of the supply, so the
chip's grid must keep its own share to 1.5% at the macro's pins.

Clocks and resets
-----------------

``clk`` runs at 133.3 MHz from the timing system, four times the crossing
rate, and ``ring_clk`` at 20 MHz. The two are asynchronous and every
crossing inside the macro is synchronized. Both resets are active low and
may be asserted at any time without a clock. They are released inside the
macro through two-stage synchronizers, so a port takes its first transfer
at the third edge of its clock that samples the reset input high. Either
reset may be applied alone. The core reset keeps the ring's contents and
the ring reset keeps the core running. At power-up both resets must be
asserted together, since only the core reset clears a commit that the ring
may appear to hold.

Readout
-------

Each readout record carries the 12-bit number of its event in bits 31:20 of
its last word (word 4). The receiver matches records to its accepts by
that number, which also shows where accepts were dropped. The drop counters
are read through the ring.

Configuration
-------------

A configuration is loaded by shifting all 1,232 ring bits in with
``ring_shift``, the bit for place 0 first, and committing it with one cycle
of ``ring_update``. The controller then polls ``ring_out`` without shifting
until it reads 0, which takes at most 64 ``ring_clk`` cycles. The status
segment is loaded at the end of every commit, so that shifting the ring
out once more reads the counters and the switching event. To read the
status without changing the configuration, the controller shifts the ring
round once, with ``ring_out`` fed back to ``ring_in``, and commits it.

Test
----

In the ``shift`` mode ``scan_en`` and ``test_mode`` are held at 1 and the
21 chains shift at 20 MHz on their own clocks: chains 0 to 19 on ``clk``,
chain 20 on ``ring_clk``. In the ``func`` mode both inputs are held at 0.
The SRAMs' BIST inputs are tied off inside the macro.
