R12: a sort margin that holds, and inputs safe against antennas
================================================================

Release 1.0 closed the top at +0.612 ns of setup slack, on the update of
the sort's running top list, and R10 had seen that path swing from +0.53
to -0.05 ns with changes that never touched the sort. R12 takes logic out
of that loop, repairs the top to a margin that does not hang on placement,
times three layouts of the top to show the margin, puts a diode beside
every input that the top's own metal takes over the PDK's antenna ratio,
and finds why one hand-off read-back seemed to be skipped. The tile's RTL
and its layout are those of 1.0, the layout byte for byte.

The loop in 1.0
---------------

``top_list`` holds the seven highest candidates of the event so far, 18
bits each (13-bit code, 5-bit position). Each cycle of an event it was
merged with the sorted beat by a bitonic merge: a fold of six compares
between the list and the reversed beat, then three halving stages of four
compare-exchanges each. A candidate passed four compare-exchanges in
series. Each compares a 15-bit key, the Et above the inverted position,
so that the tie-break on position is the low bits of the one compare, and
synthesis made each compare a chain of five or six cells. Each compare's
result then selects 18 bits on two lanes, so every select line drives 36
multiplexer inputs through a small buffer tree.

The 1.0 layout and the two kinds of trial layout of R10, rebuilt from the
1.0 commit with the study's two variants (``make layout-study`` in a checkout
of ``dd5a85e`` with the variant hooks added), give at sign-off:

.. list-table::
   :header-rows: 1

   * - Layout of 1.0
     - Worst setup (ns)
     - Cells after the register
     - Clock to D (ns)
     - Buffers and inverters on it
   * - kept
     - +0.612
     - 33
     - 6.217
     - 8
   * - input buffers at their pins
     - +0.158
     - 44
     - 6.704
     - 14
   * - diodes at the inputs before placement
     - +0.560
     - 45
     - 6.320
     - 12

All three worst paths run from ``u_sort.top_list`` to ``u_sort.top_list``.
In the kept layout the 6.217 ns go as follows (from sign-off's report,
``top_list[117]`` to ``top_list[35]``):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Time (ns)
   * - Clock to Q
     - 1
     - 0.423
   * - Four key compares (fold and three halvings)
     - 20
     - 3.332
   * - Select lines into their 36 multiplexer inputs
     - 8
     - 1.174
   * - Four lane multiplexers, the last with the start select
     - 5
     - 1.288

The wires carry 2 to 52 fF, so the depth of the loop sets the path. The
placement decides how the select lines and key bits are buffered, which is
where the three layouts differ (8 to 14 buffers, 0.5 ns of spread).

The change
----------

The merge is now by rank. Both lists are in descending order, so the
candidate at place i of the list lands in lane i plus the number of beat
candidates that rank above it, and the beat's candidate at place j in lane
j plus the number of list candidates above it. The 28 compares that can
decide a kept lane (i + j below 7) run side by side, and each lane takes
one of its 14 sources by a one-hot select, decoded from two neighbouring
compare results. The loop now holds one compare and one select. The key
compare itself is written as a tree of bit groups (greater and equal over
pairs, four levels for 16 bits), since synthesis maps a plain magnitude
compare to a chain of its width, and the sort network's six
compare-exchange levels use the same compare. Registers, latency, the ports
of ``ctp_sort`` and every record are unchanged. The sort unit bench, the 12
runs of the top-level bench, the power-up bench and elaboration at 6 to 10
columns passed, and the top's mutants stayed at 29 of 30 and 18 of 20.
The review of the change is in the design review (DR16 and the section on
the merge by rank).

Ordering the beat's candidates once more ahead of the loop, or registering
compare results for the next beat, would have kept three compare levels or
added about 50 registers and a second path through the select. The rank
merge removes three of the four compares without either.

Repair to a margin
------------------

The first layout with the rank merge alone, its compares still written as
a plain ``>``, reached +0.203 ns at the flow's report. The loop was at
+0.68 ns there, but the network's second half (``part_list`` to
``sorted_list``, three compares and 37 cells) had become the worst, each
compare a chain of 13 cells, and the grown sort had moved other logic.
That decided the tree compare. With it, the layout reached +0.381 ns at
the flow's report, with the sort at +0.74 ns and better, on paths outside
the sort: the feeder's partial sums behind the
mask select (``u_config.top_switched`` to ``u_feeder.partial``, 29 cells)
and an SRAM's read data behind a minimum-size buffer that the ECO stage's
limit repair had inserted after every timing repair (0.47 ns slew into
``u_latency_buffer.read_data``). Setup repair stopped at its 0.05 ns margin,
so whatever slack placement left above that was kept as it fell. The top
now repairs setup to 0.8 ns after the tree and on the global routes
(+0.542 ns at the flow's report, on the SRAM read still behind that
buffer), and the ECO stage sizes for setup again to 0.7 ns on the extracted
routes,
where it is short of that, after its limit repair. ECO placement now moves
only new and resized cells. The tile keeps its 0.05 ns margins, its ECO
places no diode at an input, and its layout is that of 1.0 byte for byte.

Three layouts of the top
------------------------

``make layout-study`` built the top three times from the same netlist and
tile and timed each with sign-off's slack check (``--only slack``): the
layout kept (a), (a) with the top's input buffers at their pins (b), and
(a) with diodes at the ``ring``, ``scan_in`` and ``accept_event`` inputs
placed before global placement (c, 36 diodes). Each also runs the ECO
stage's antenna fix, which added 18 diodes in (a) and (b) and one in (c).

::

   layout                setup     hold  cells  worst setup path (func, slow)  margin 0.60 ns
   kept                 +0.708   +0.083     29  u_config.top_switched -> u_feeder.partial[42]  kept
   buffers_at_pins      +0.811   +0.073      1  u_latency_buffer.g_sram[4].u_sram.u_sram -> u_latency_buffer.read_data[141]  kept
   pin_diodes           +0.708   +0.047     33  u_accept.read_pointer[0] -> u_latency_buffer.g_sram[3].u_sram.u_sram  kept

   worst setup slack into each group (func, slow)
   layout                   top list    sorted list      part list feeder partial  readout fetch   latency read
   kept                       +1.561         +1.286         +1.350         +0.708         +0.751         +0.801
   buffers_at_pins            +1.556         +1.338         +1.390         +1.156         +0.951         +0.811
   pin_diodes                 +1.277         +1.173         +1.320         +1.123         +1.423         +1.128

The same study on the 1.0 layouts (its RTL and flow) gave:

::

   layout                setup     hold  cells  worst setup path (func, slow)  margin 0.60 ns
   kept                 +0.612   +0.094     33  u_sort.top_list[117] -> u_sort.top_list[35]  kept
   buffers_at_pins      +0.158   +0.096     44  u_sort.top_list[75] -> u_sort.top_list[87]  MISSED
   pin_diodes           +0.560   +0.099     45  u_sort.top_list[71] -> u_sort.top_list[33]  MISSED

   layout                   top list    sorted list      part list feeder partial  readout fetch   latency read
   kept                       +0.612         +1.000         +0.892         +0.747         +0.767         +0.873
   buffers_at_pins            +0.158         +0.917         +0.842         +0.705         +0.766         +0.920
   pin_diodes                 +0.560         +0.951         +1.015         +0.781         +0.938         +0.898

The loop's worst path is now +1.277 ns or better in all three layouts and
is nowhere the top's worst. In the kept layout it has 19 cells after the
register and 5.33 ns from clock to D (clock to Q 0.39 ns, the key bit's
fanout to its compares 1.33 ns, the compare 1.24 ns, the select's decode
and its fanout to 18 bits 1.51 ns, the lane multiplexer 0.85 ns). Its
cells are the smallest, since repair never needed to touch it. Only (a)
ships.

Inputs and antennas
-------------------

The 1.0 top LEF showed 18 inputs whose metal inside the macro, summed over
the layers, was over 200 times their gate area with no diffusion area:
``ring_in``, ``ring_shift``, ``ring_update`` and 15 of ``scan_in``, up to
695 (``ring_update``). The ECO stage now writes the routed block's abstract,
reads each input's figures from it with the PDK's technology LEF, and
places an ``sg13g2_antennanp`` beside each input over the ratio without
diffusion area, in the nearest row, before the ECO's routing. In the kept
layout that was ``accept_event[1]`` and 17 of ``scan_in`` (233 to 646).
The top's LEF now has diffusion area (2.0 um2) on 22 inputs and no input
over 169 (``scan_en``) without it. The tile's largest is 44, so its ECO
placed none. The LEF read-back of the hand-off now fails on an input over
the ratio without diffusion area, and failed on the 1.0 top LEF (18
inputs):

::

   read back: antennas of 262 inputs, 2 with diffusion area, largest metal ratio 695.0 (ring_update, limit 200), largest cut ratio 1.34 (ring_shift, limit 20)
   read back: ring_in has a metal ratio of 502.4, over the limit of 200
   ...
   Error: read_lef.tcl, 150 read back: 18 antenna faults on the inputs of ctp_core in .../ctp_core.lef

On the 1.1 LEF it reads 262 inputs, 22 with diffusion area and a largest
ratio of 168.7 (``scan_en``). The pin tables now give each input's
allowance of the chip's metal.

The skipped read-back
---------------------

Once in R10, a ``make handoff`` re-read the tile's SPEF views and not the
top's. It was no skip. ``make flat-timing``, which ``make own-checks``
runs, has the top's hand-off SDC as a prerequisite, and that rule reads the
top's SPEF views, so the own checks run between the edit and ``make
handoff`` had re-read them already. This was shown again by editing
``scripts/annotation.tcl`` and running ``make flat-timing`` (the top's three
SPEF and two SDC read-backs) and then ``make handoff`` (the tile's three
and two). The audit of the rules found real gaps, however: 124 inputs of
the read-backs whose change did not rerun them, the rules file itself,
``annotation.tcl`` in the Liberty, netlist and SDC rules,
``read_back.tcl`` in the SDC rules, the PDK's Liberty files, the
technology LEF and the SDC helper among them. Each rule now takes one list
of inputs by content, and ``make handoff-dependencies`` shows all 170 of
them rerunning their read-back. A real edit of ``annotation.tcl`` then
reran all six SPEF, all four SDC, the six Liberty and both netlist
read-backs. Still not inputs by content: the list of the SRAMs' empty cells that
the Makefile hands the GDS read-back, the timer's command in
``tools/tools.mk`` that resolves the SDC, and the tools themselves. A change
to one of those reruns no read-back.

Sign-off
--------

The top was signed off on the kept layout with its new figures recorded
(``--record``, so the record check had nothing to compare). The tile's
layout and figures are those of 1.0. Release 1.1 (R13) repeated both from
an empty build and compared every recorded figure.

::

   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed      (29 of 30, 18 of 20)
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed, 1041 s
   figures: synth_cells=11982 cell_area_um2=2.9409e+05 power_mw=83.227 setup_slack_ns=0.70765 hold_slack_ns=0.083188
   SIGNOFF PASS ctp_core: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Top, at sign-off
     - 1.0 (R10)
     - 1.1 (R12)
   * - Worst setup, ``func``, slow corner
     - +0.612 ns, top list
     - +0.708 ns, feeder partial sums
   * - Top-list loop, worst setup
     - +0.612 ns, 33 cells, 6.22 ns
     - +1.561 ns, 19 cells, 5.33 ns
   * - Worst setup of the three study layouts
     - +0.612, +0.158, +0.560 ns
     - +0.708, +0.811, +0.708 ns
   * - Worst hold, fast corner
     - +0.094 ns
     - +0.083 ns
   * - Worst setup, ``shift``, slow corner
     - +2.036 ns
     - +2.277 ns
   * - Inputs over the antenna ratio without diffusion area
     - 18, up to 695
     - none; largest 169 without diffusion
   * - Inputs with diffusion area
     - 2
     - 22
   * - Synthesized cells
     - 11,464
     - 11,982
   * - Placed cells
     - 16,365
     - 17,157
   * - Cell area
     - 287,850 um2
     - 294,092 um2
   * - Power on the workload
     - 83.45 mW
     - 83.23 mW

Not run
-------

The layout study times setup and hold alone; the three layouts were not
taken through the other sign-off checks, and only (a) ships. A sequential
equivalence check between the old and new sort unit ended undecided (see
the design review). Crosstalk, metal fill and density, timing-annotated
gate simulation and chip-level IR and EM were not run, as in 1.0.
