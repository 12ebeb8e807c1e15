Integration notes
=================

``ctp_core`` is delivered as a hard macro for the level-0 trigger ASIC. It
contains four placed copies of the hardened ``ctp_tile`` and six SRAMs, and
it needs one supply, two clocks and two resets. The port list and the
behaviour at the ports are in :doc:`interface`. Figures below come from run
R16 (``runs/r16-release.rst``), the release run of 1.2, unless another run
is named.

Views
-----

``make handoff`` builds the views of both levels under ``build/handoff``
from the routed layouts, and reads each one back in the rule that writes
it. ``build/handoff/MANIFEST.txt`` lists every view with its checksum, its
corner or mode, and the commit that it was built from. No view is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - Use
     - Read back by
   * - GDS
     - the layout, with the tiles' and the SRAMs' cells merged in
     - KLayout, with no cell missing or empty (the SRAMs' empty bit-kit
       cells aside)
   * - LEF
     - the abstract for placement, with the pins' layers and antenna
       figures
     - the timer, against the PDK's technology LEF
   * - Liberty at the slow, typical and fast corners
     - timing of the macro at the chip level, each corner written in a
       session of its own
     - the timer
   * - Verilog netlist
     - gate-level simulation and equivalence at the chip level
     - the timer, linked against the PDK's cells, the SRAMs and the tile
   * - SPEF at the slow, typical and fast corners
     - the macro's own parasitics, for flat timing
     - the timer on the netlist, with every loaded driver annotated
   * - SDC for ``func`` and ``shift``
     - the budgets that the macro was closed against
     - the timer on the netlist and SPEF, with no object left unmatched
       and the slack of each corner equal to the layout's
   * - Spare list (``_spares.csv``)
     - every spare cell's name, kind, cell, group, place and orientation,
       for changes in metal alone
     - a script, against the routed DEF, with every spare of the DEF
       listed and every kind in every group

The SDC of the sign-off runs computes the port budgets at run time from the
mean clock arrival at the registers. The hand-off SDC has them written out
as numbers, each port delay counted from the clock pin of one named
register whose arrival lies within 4 ps of the mean at all three corners.
Its header names the commit that resolved it. Figures that rest on the
SRAMs' own Liberty are estimates wherever only a typical view exists.

Outline and pins
----------------

The macro measures 3162.72 x 1572.48 um and the tile 1156.32 x 646.38 um.
The tower inputs are on the west edge at the height of the spine, the
result and readout ports on the east edge, the accept and ring ports,
``ring_clk`` and ``ring_rst_n`` among them, on the north edge above the
east block, and ``clk``, ``rst_n`` and the scan ports on the south edge.
The receivers should adjoin the west edge, since the tower input leaves
only 3.0 ns outside the macro. The serializers may sit across the die,
since the result port leaves 3.75 ns.

The tables below are generated from the hand-off LEF by
``scripts/lef_pins.py`` (``make doc-pins``).

.. include:: pins_ctp_core.inc

The tile's own pins all lie on its spine edge. It is placed only inside
``ctp_core``, and its table is given for the macro's owners.

.. include:: pins_ctp_tile.inc

Keep-outs
---------

Signals use Metal2 to TopMetal1 inside the macro, so the chip can route
over it only on TopMetal2, between the macro's own straps. Inside the
macro, rows stop 4 um from every SRAM, and the four tiles stand 20.16 um
apart across the spine. The chip needs no halo of its own around the
macro beyond the PDK's spacing rules, since the macro's outline already
contains its core margin of 3.78 to 4.8 um.

Power
-----

The macro's power pins are its TopMetal2 straps, ``VDD`` and ``VSS``, 3.0
um wide on a 50.4 um pitch across the whole width of the macro. Its
TopMetal1 straps, which also reach the north and south edges, join them
through vias inside the macro. The chip's grid must join every TopMetal2
strap, either by straps of its own on the same tracks or at the east and
west edges, since the macro's static drop was computed with each level fed
over all of its TopMetal2 (top) or Metal5 (tile) straps.

The IR-drop limit of 3% of the supply is shared between the levels, 1.5%
each. The drops of the tile and of the macro add to 0.114% on ``VDD`` and
0.119% on ``VSS`` (own check ``ir-sum``, R24), at the power of the
benches' workload (84.04 mW for the macro). The chip's grid must keep its
own drop to the macro's pins within the rest of the 3%.

Clocks
------

``clk`` runs at 133.3 MHz from the timing system, four times the crossing
rate, and ``ring_clk`` at 20 MHz. The two are asynchronous and every
crossing inside the macro is synchronized. ``ring_clk`` may run slower than
20 MHz and may stop between commits, but must run at power-up. The insertion
delay from each clock pin to the macro's flip-flops, which the chip's clock
tree must balance against, is given below (own check ``clock-report``, read
flat, midway between early and late arrival).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Least (ns)
     - Mean (ns)
     - Greatest (ns)
   * - ``clk``
     - slow
     - 1.762
     - 2.014
     - 2.455
   * - ``clk``
     - fast
     - 0.742
     - 0.829
     - 0.970
   * - ``ring_clk``
     - slow
     - 1.518
     - 1.781
     - 1.892
   * - ``ring_clk``
     - fast
     - 0.636
     - 0.728
     - 0.789

These are release 1.5's figures (run R23). Release 1.4's means were 1.973,
0.803, 1.812 and 0.739 ns, and each of 1.5's lies within 0.10 ns of them
(own check ``clock-insertion``): ``clk`` +0.041 and +0.026 ns, ``ring_clk``
-0.031 and -0.011 ns. The top's registers come 0.20 to 0.26 ns after the
tiles' at the slow corner (specification, "Clock trees"), and every port
budget counts from the mean.

Port budgets
------------

Each budget counts from the mean arrival of the port's clock at the
macro's registers. The chip owes the macro the input delays and may use
the output delays below. The macro was closed with an ``sg13g2_buf_4``
driving each input and 20 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min (ns)
     - Output delay, max and min (ns)
   * - ``tower_valid``, ``tower_start``, ``tower_data``
     - ``clk``
     - 3.0, 0.1
     -
   * - ``accept_valid``, ``accept_event``
     - ``clk``
     - 3.4, 0.1
     -
   * - ``readout_ready``
     - ``clk``
     - 3.0, 0.1
     -
   * - ``result_valid``, ``result_start``, ``result_data``
     - ``clk``
     -
     - 3.75, 0.0
   * - ``readout_valid``, ``readout_last``, ``readout_data``
     - ``clk``
     -
     - 3.0, 0.0
   * - ``scan_in[0:19]``, ``scan_out[0:19]``
     - ``clk``
     - 3.0, 0.1
     - 3.0, 0.0
   * - ``ring_shift``, ``ring_update``, ``ring_in``, ``ring_out``,
       ``scan_in[20]``, ``scan_out[20]``
     - ``ring_clk``
     - 20.0, 0.1
     - 20.0, 0.0

``rst_n`` and ``ring_rst_n`` are asynchronous and reach only the reset
synchronizers, within 7.5 ns of the pin. ``scan_en`` and ``test_mode`` are
static in each mode.

Resets
------

Both resets are active low and may be asserted at any time without a
clock. They are released inside the macro through two-stage
synchronizers, so a port takes its first transfer at the third edge of its
clock that samples the reset input high, and the ring's ports at the fourth. Either reset may be applied
alone. The core reset (``rst_n``) clears the core, abandons a commit in
progress, clears the ring's status segment and keeps the configuration
segments. The ring reset (``ring_rst_n``) clears the ring and keeps the
core running with the configuration that it holds. At power-up both resets
must be asserted together, for at least four ``ring_clk`` cycles with both
clocks running, since only the core reset clears a commit that the ring may
appear to hold. Inside the ring each reset is sampled by one register at a
``ring_clk`` edge, so the ring takes either reset at an edge, the same edge
for every segment, whatever the phase of the fall (specification, section
"Resets on the ring clock").

The fall of ``rst_n`` clears the outputs without a clock edge.
``result_*`` and ``readout_*`` are 0 within 6.8 ns of the fall at the pin,
at every corner (6.128 ns at the slow corner and 2.404 ns at the fast one,
from the own check ``reset-path``, run R17). A receiving ``clk`` edge
inside that time can see a last beat, 0, or a changing value, so the
receivers of the result and readout ports must either be reset by the same
assertion or discard what they sample at the first edge after it. A
record that the reset cuts short is incomplete and must be dropped.
``ring_out`` is 0 within the same 6.8 ns after the fall of either reset,
except during a commit for the ring reset.

The chip's reset controller must provide:

- pulses of at least 1.0 ns at each reset pin, with no runt pulse, since
  a shorter pulse can leave a synchronizer metastable and reset only part
  of the macro;
- both resets asserted together at power-up, as above.

A release may come at any time. Within about 0.5 ns of a ``clk`` edge at
the synchronizer the first accepting edge is the third or the fourth after
the release, so a source should not offer a transfer it needs taken until
the fourth edge.

Most datapath registers have no reset and are don't-care after a reset
until written again, each group behind a guard that has one: the feeder's
input and partial sums (``in_valid``, ``part_valid``), the sort pipeline
and its total table (``start_line``, ``total_count``), the record and
result hold registers (``record_valid``, ``hold_valid``), the record memory
and its write and read registers (``u_accept.written``, ``record_write``,
``read_valid``), the readout FIFO and its registers (``stored``,
``writing``, ``fetch_valid``, the skid valids), the accept input and queue
(``in_valid``, ``queue_count``), the pending configuration (the commit
state), the status capture (the acknowledgment), the ring segments
(``commit``, ``busy``, ``armed``), the ring's handshake and sampling
registers (the resets that they sample, within two ``ring_clk`` edges), and in
each tile the feed and staging registers (``beat_valid``, ``receiving``),
the element and halo registers (``running``), the code slots
(``code_valid``) and the thresholds (``code_capture``). A chip-level
simulation that starts from unknown values sees them unknown until then.
The interface document lists them (section "Registers without a reset").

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
out once more reads the counters and the switching event. A core reset
clears the status segment, so after one the status reads 0 until the next
commit, and a commit that the core reset abandoned must be started again. To read the
status without changing the configuration, the controller shifts the ring
round once, with ``ring_out`` fed back to ``ring_in``, and commits it.

Test
----

In the ``shift`` mode ``scan_en`` and ``test_mode`` are held at 1, and the
21 chains shift at 20 MHz on their own clocks, each with the other clock
stopped. In the ``func`` mode both inputs are held at 0. ``test_mode``
bypasses the reset synchronizers, so that in test each reset pin acts
directly on its flip-flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Path
   * - 0 to 15
     - ``clk``
     - 953 each
     - the four clock chains of each tile, tile 0 first
   * - 16 to 19
     - ``clk``
     - 613 or 614 each
     - the macro's own flip-flops
   * - 20
     - ``ring_clk``
     - 1,300
     - the macro's ring flip-flops, then the ring chains of the four tiles

The chains include the spare flip-flops (103 at the top, 69 in each tile),
which shift like the others, those behind a spare clock gate too, since
``scan_en`` opens it.

The lengths are those that the own check ``scan-shift`` traced and shifted
through the routed netlists. The SRAMs' BIST inputs are tied inactive
inside the macro (``A_BIST_EN`` and the other BIST pins at 0), their
``A_DLY`` and ``B_DLY`` at 1 as the SRAMs' datasheet asks, and their bit
masks at all ones, so the SRAMs are tested only through the logic around
them.

Antennas
--------

The LEF of each level carries, for every signal pin, the gate area behind
it (``ANTENNAGATEAREA``), the diffusion area of its driver or diode
(``ANTENNADIFFAREA``), the metal area inside the level on each layer
(``ANTENNAPARTIALMETALAREA`` and its side area) and the worst ratio inside
(``ANTENNAMAXAREACAR``), under the ``OXIDE1`` model. The chip's antenna
check must read them.

Every input of the macro carries diffusion area. The macro's ECO stage
places an ``sg13g2_antennanp`` beside each of its 262 inputs (2.0 um2 of
diffusion each), so the chip may route any length of metal to an input
under the PDK's rules, and the pin tables give "any" in their column "Chip
metal" for every input. The read-back of the hand-off LEF fails on any
input of the macro without diffusion area. The macro's outputs carry
0.71 um2 of diffusion and its inputs 0.18 to 1.93 um2 of gate area.

The tile's inputs are driven by the macro's own nets, whose antennas the
macro's repair and sign-off cover. The tile places a diode only where its
own metal inside runs over the ratio, and its inputs stay at or below 174
times their gate area (``scan_en``).

Spare cells and changes in metal
--------------------------------

Both levels carry spare cells in groups, as the specification describes:
29 groups in each tile and 79 in the macro, every placed cell within
150 um of a group that holds each kind. The spare list gives their names
and places. A spare gate's inputs are tied low through the group's own tie
cells and its output is open. The group's tie-high cell drives a net of its
own, ``spare_<group>_tiehi_0_net``, which has no load. A spare flip-flop is
reset and on a scan chain, with ``D`` held low. The ``ring_clk`` ones run
on ``ring_clk``, and the ``clk`` ones take their clock through the group's
clock gate, which is shut in operation and passes the clock while
``scan_en`` is high.

A change that uses a spare flip-flop connects:

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
   * - ``D``
     - the new register's input logic, in place of the tie cell
   * - ``Q``
     - the new register's loads, beside the scan chain that it drives
   * - ``RESET_B``
     - left as it is, so the new register must take the released reset
       of that clock, which the spare already has
   * - ``GATE`` of ``spare_<group>_clockgate_0``
     - ``spare_<group>_tiehi_0_net``, the net of the group's tie-high cell,
       for a ``clk`` flip-flop only, which opens the gate

A change after tape-out is made as follows, and ``eco/README.rst``
describes the stage in full.

#. The change is written as a patch of the RTL, and of the bench where its
   behaviour shows, under ``eco/NAME/``, with a sign-off configuration named
   after the level. The released RTL and scripts stay as they are.
#. ``make eco-metal ECO=NAME`` applies the patch to a copy, synthesizes the
   copy as the level is and again with the spare kinds alone, and derives
   the change from the two netlists and the routed database. Each new gate
   and register takes the nearest free spare of its kind, the clock gate of
   a ``clk`` spare flip-flop is opened, a net of the layout is reused only
   where it is proved equal, a removed cell is taken off its net and left in
   place, and only the nets that gain or lose a pin are routed again.
   Spare diodes mend a net over the antenna ratio. The
   stage writes the DEF, GDS, netlist, SPEF at three corners and views under
   ``build/eco/NAME``.
#. ``make eco-signoff ECO=NAME`` runs the sign-off command on the change.
   Its ``[frozen]`` table holds the cells, their places and the fill
   (``base_layers``), the pins and the outline to the released layout, and
   its goals allow no cell of the base to be added, removed, resized or
   moved. Its bench, equivalence with the patched RTL, timing, DRC, LVS and
   antennas are judged as for the level.

The two drills of release 1.2 (``eco/halo_pass`` in the tile,
``eco/frame_flag`` at the top) were made this way and signed off (R16),
again on the layouts of release 1.4 (R19, R20), and on those of 1.5 (R22,
R23, R24), where ``frame_flag`` takes a spare flip-flop behind a shut gate and
opens it on the group's tie-high net. They do not ship.

Known limits
------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Run
   * - Two of the tile's 30 drawn mutants and two of its 20 control
       mutants survive its bench (bar 26 and 14), and one control mutant
       the top's (every drawn mutant is caught there). None of them changes
       a port (``doc/checks.rst``).
     - R24
   * - The placed cells come to 108,744 against about 84,000 in the
       statement (107,621 in 1.4). The synthesized logic kept in the layouts
       is 79,851 cells, the rest fanout trees, clock trees, tie cells, hold
       buffers, antenna diodes and spare cells.
     - R23
   * - The IR drop of each level is computed with its supply fed over all
       of its power pins, not from the chip's bumps.
     - R16
   * - The bound of 6.8 ns from the fall of ``rst_n`` to the outputs is
       timed by the own check ``reset-path``, not by the constraints, which
       leave the registers' clear arcs shut. A chip-level timing run with
       the macro's Liberty view does not see it.
     - R17
   * - The element registers R2, R3, O, F and G are guarded only by the
       rule that a program writes each register before it reads it. A
       loaded program that breaks the rule reads values from before a
       reset.
     - R17
   * - The hand-off SDC names registers inside the macro as the reference
       of its port budgets, so it applies to the netlist with its SPEF.
       At the chip level the Liberty view's arcs give the macro's port
       timing.
     - R10
