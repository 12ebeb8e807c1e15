R10: closure at the release bars
================================

R10 takes both levels to the release bars with the outline goals in the
locked limits (tile at most 748,000 um2, top at most 4,980,000 um2). The
RTL is that of R09, frozen at ``325fb21``. Six findings on the signed-off
design of R09 were worked through, each at its cause.

The tile's bench
----------------

At a release only a level's own bench counts, and the tile was tested in
place by the top's bench, which caught 24 of its 30 drawn mutants (bar 26).
The tile's own bench, which drives its ports directly, is now the tile's
bench. It gained a full-rate workload from the model's case (its activity
gives the tile's power, 13.9 mW against 11.6 mW from the top's workload),
the test cases, a switch at loads 16 to 33 cycles apart, neighbour
compares, and each reset alone, also between clock edges and through a
stopped clock. It catches 26 of 30 and 18 of 20 by itself, with 100% of
lines and branches, in about 0.75 s in Verilator. Each run was seen to
fail on a scratch copy of the RTL with one fault (a synchronous
``code_valid`` reset, thresholds copied at the load, a ring clear that
ignores ``ring_commit``, a shadow configuration without its reset).

The four survivors change nothing at the tile's ports, and each was missed
by three tests aimed at it. Three are column control registers without
their reset: their input during a reset is already the no-operation word,
and after a stopped-clock reset the one extra step works on registers that
the next load and the program's writes replace before any read. The fourth
is the seed threshold copy inverted at its output, which the codes always
sample 16 edges after the copy, when the bit is back at its value. The
control-logic survivor ``beat_start`` without reset is read only with
``beat_valid``, which has one.

Parasitics at each corner
-------------------------

The flow wrote one nominal extraction a level, which the views and the own
flat timing read at every corner. Sign-off extracts once at nominal and
scales the capacitance by 1.12 at the slow and 0.88 at the fast corner
(its note on ``IHP_rcx_patterns.rules``). The flow now writes
``final_slow.spef``, ``final_typ.spef`` and ``final_fast.spef`` the same way,
and each corner's view and flat timing session reads its own. On the final
R10 layouts, with the hand-off constraints:

.. list-table::
   :header-rows: 1

   * - Flat timing, ``func``
     - Nominal at both corners
     - Extraction of each corner
   * - Setup, slow
     - +0.670 ns
     - +0.532 ns
   * - Hold, slow
     - +0.172 ns
     - +0.163 ns
   * - Setup, fast
     - +2.898 ns
     - +2.927 ns
   * - Hold, fast
     - +0.082 ns
     - +0.085 ns
   * - Top to tile, setup, slow
     - +1.355 ns
     - +1.205 ns
   * - Tile to top, setup, slow
     - +1.741 ns
     - +1.404 ns
   * - Top to tile, hold, fast
     - +1.148 ns
     - +1.115 ns
   * - Tile to top, hold, fast
     - +0.310 ns
     - +0.291 ns
   * - ``tower_data`` to the feeder, hold, slow
     - +0.17 ns
     - +0.16 ns

Read from the project's own constraints, the flat session took the mean
clock arrival over all registers, the tiles' among them, about 0.3 ns
earlier at the slow corner than over the top's own, and on the first R10
layout the ``tower_data`` hold paths then missed by 0.06 ns. Sign-off times the top
against the top's registers alone, as do the hand-off constraints, which
name one such register. The flat check now reads the hand-off constraints.

Where the added cells go
------------------------

``make cell-classes`` sorts every placed cell by the step that made it,
from its name, against the synthesized netlist. The tile placed 4,003 cells
more than synthesis gave, and the top 6,376. Two classes had causes that
the flow could remove. Placement buffered the tie net of the flip-flops
without a reset (3,500 reset pins in the tile) and ``scan_en`` (4,074 scan
enables) by its own rules, which left about a third more cells than the
fanout limit of 8 needs. Both nets are now rebuilt after the chains, a tie
cell for each group of 8 loads and a three-level tree of buffers, kept from
timing repair, which otherwise removed part of the tree and fanout repair
split the groups again. At the top, a diode stood beside every tile pin
because the tile's abstract was taken to carry no antenna figures. It
carries them on every pin, so the top's repair now places diodes only
where the ratios call for them (below).

.. list-table::
   :header-rows: 1

   * - Class
     - Tile, R09
     - Tile, R10
     - Top, R09
     - Top, R10
   * - Synthesized
     - 18,583
     - 18,583
     - 11,464
     - 11,464
   * - Synthesized, removed in layout
     - -992
     - -910
     - -633
     - -731
   * - Port buffers
     - 328
     - 328
     - 329
     - 330
   * - Clock tree
     - 752
     - 787
     - 547
     - 558
   * - Setup, slew and fanout repair
     - 2,346
     - 2,253
     - 2,411
     - 2,539
   * - ``scan_en`` tree
     - 800
     - 583
     - 453
     - 361
   * - Tie cells
     - 620
     - 442
     - 1,309
     - 1,066
   * - Hold repair
     - 134
     - 103
     - 623
     - 707
   * - Antenna diodes
     - 15
     - 1
     - 1,337
     - 71
   * - Placed
     - 22,586
     - 22,170
     - 17,840
     - 16,365

The placed total falls from 108,184 to 105,045. No further class has a
cause that the design or flow could remove at a profit. The repair cells
are mostly fanout trees under the limit of 8 on high-fanout nets (the
floor of such trees in the tile is 2,369 cells, against 3,700 repair
buffers before this run, the rest timing and slew buffers on short nets).
At the top, 804 of the tie cells are the router's, one for each tied SRAM
input, which its repair keeps apart, and most hold buffers are chains of
about five into the SRAMs' data inputs, which the SRAMs' hold time at the
fast corner asks for. A first rebuild with
``sg13g2_buf_4`` throughout the ``scan_en`` tree and every tie group held
from repair placed 390 fewer cells a tile but raised its cell area by
3,300 um2, and left 107 tie groups at the top over their limits
(RSZ-9918), so the leaves became ``sg13g2_buf_2`` and the tie groups
were left to repair. The tile's cell area is 427,233 um2 against 427,683 in
R09, 58.3% of its core, so its outline and the die stay as they were.

Antennas across the tile's edge
-------------------------------

The top's 1,337 diodes were removed and the strict antenna deck, an edited
copy of the kit's, left the own checks. The first top layout without them
passed the router's own antenna check, but sign-off's check at the top
failed on 15 nets at tile inputs (``u_tile0/feed_data[41]`` on Metal4,
ratio 239.84 against 200). The ratio came from inside the tile: the
tile's spine strip is a placement region, so its input buffers stood above
it and each input ran up to 220 um of Metal4 from its pin to its buffer
(``ANTENNAPARTIALMETALAREA`` 44 um2 against a gate area of 0.18 um2). The
tile's input buffers now stand at their pins, inside the strip, and the
largest such ratio in the tile's abstract is 41. The router's check reads
no gate area from the tile's pins (``ANT-9405``), so OpenROAD's check of
the top's routed nets, which reads them, now guides a diode beside each pin
that it reports, in the ECO stage. Two nets got one in the first such
layout, and none in the final one. Moving the top's own input buffers to
their pins as well cost the sort network 0.45 ns of setup at sign-off
(+0.158 against +0.612 ns), so the top keeps them where placement puts
them.

The top's own inputs keep long wires to their first gates: seventeen of
them (``ring_in``, ``ring_shift``, ``ring_update`` and 14 scan inputs) run
over 200 times their gate area in metal, as OpenROAD reads the top's LEF.
Two more trials tried to cure that inside the top. Buffers moved to the
pins only where they stood more than 100 um away gave a setup slack of
+0.011 ns at the flow's final report, and a diode at each such pin
-0.054 ns (from ``u_sort.sorted_list`` to ``u_sort.top_list``), against
+0.532 ns for the layout kept. The top's worst path is that sensitive to its
placement, so neither was kept, and the integration notes leave those
diodes to the chip.

Once, outside the project's checks, the strict deck that 'signoff help
closing' gives was run over the first top GDS without the diodes and over
a later one: no violation in either.

Sign-off
--------

Both levels were signed off on the final layouts of ``2a13ec0`` (tools
notes aside, the same as ``7cd7c63``), with the new figures recorded
(``--record``, so the record check had nothing to compare). The own checks
passed on the same layouts.

::

   SIGNOFF PASS ctp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS ctp_core: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 1050 s      (top)
   PASS  goals        4 of 4 items passed, 0 s         (top; die_area_um2 4.9733e+06)
   flat timing: func slow: setup 0.532 ns (total 0.000), hold 0.163 ns (total 0.000), 0 unannotated drivers
   flat timing: func fast: setup 2.927 ns (total 0.000), hold 0.085 ns (total 0.000), 0 unannotated drivers
   SCAN PASS
   XPROP PASS: 1370 samples, 0 unknown
   VDD         0.0449    0.0594  0.1043    3.00
   VSS         0.0437    0.0540  0.0977    3.00

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, R09
     - Tile, R10
     - Top, R09
     - Top, R10
   * - Setup slack, slow corner, ``func``
     - +0.782 ns
     - +0.836 ns
     - +0.693 ns
     - +0.612 ns
   * - Hold slack, fast corner
     - +0.077 ns
     - +0.080 ns
     - +0.089 ns
     - +0.094 ns
   * - Setup slack, ``shift``
     - +1.477 ns
     - +1.763 ns
     - +1.813 ns
     - +2.036 ns
   * - Die area
     - 747,422 um2
     - 747,422 um2
     - 4,973,310 um2
     - 4,973,310 um2
   * - Cell area
     - 427,683 um2
     - 427,233 um2
     - 294,405 um2
     - 287,850 um2
   * - Placed cells
     - 22,586
     - 22,170
     - 17,840
     - 16,365
   * - Power (the level's own bench)
     - 11.6 mW
     - 13.8 mW
     - 75.1 mW
     - 83.4 mW
   * - IR drop, VDD
     - 0.056%
     - 0.045%
     - 0.053%
     - 0.059%
   * - Mutants, all / control
     - 26 of 30 / 18 of 20, with the extra bench
     - 26 of 30 / 18 of 20, own bench alone
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The top's power counts each tile copy at the tile's own run, which now
comes from the tile's full-rate workload.

Pictures
--------

``make unit-pictures`` draws each level's placed cells coloured by unit,
with the macros outlined and named, and the top's wiring over the spine by
layer. Logic without a hierarchical name takes the unit of the registers
that it feeds, so the colours of the top's gates are partly inferred
(8,215 of about 11,700).

.. image:: ctp_core_routing.png
   :alt: wires of the top over the spine, TopMetal1 to Metal2 in bands
