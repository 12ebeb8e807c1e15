R19: power and cells recovered at the same targets
==================================================

Release 1.3 spent power on flip-flops that load in few cycles, on spare
flip-flops that never load, and on a clock tree and hold chains that the
SRAMs' late clock called for, and placed a tie cell for each tied SRAM
input. This run records the changes that took those out, the layouts that
decided them, and the figures of the layout that release 1.4 ships: the
sign-off runs of both levels with ``--record``, the clock report, the
layout study and ``make power-classes``. The release run itself is R20.

Where the power went
--------------------

``make power-classes`` sums the sign-off power table of each level by class
and unit (the 1.3 tables are in the R18 record). The largest classes of the
macro were the flip-flops (42.3 of 88.95 mW), the clock trees (18.0 mW) and
the SRAMs (8.3 mW). At the top 1,541 flip-flops were on the free-running
clock at about 6.4 uW each, against 1.1 uW behind a gate, and each tile
clocked 68 spare flip-flops and the top 98 at every edge (1.87 mW in all).

Changes
-------

Clock gates. Each register bank whose enable is low in most cycles of the
workload now has a clock gate through ``ctp_clock_gate``. At the top these
are the sort's record register (``start_line[6]``, 19% of cycles), each of
the eight total Et slots (2.4%), each of the eight accept queue entries
(1.5%) and the window drop, queue drop and framing error counts (under
0.1%). In the tile they are flag G of each column and the copies of the
thresholds (6% each). ``ctp_sort`` and ``ctp_accept`` keep their enable
form under ``CLOCK_GATES = 0``, which their own unit benches compile, since
those benches list no clock-gate model. A first version wrote the gated
total slots and queue entries into unpacked arrays from eight processes,
which Yosys turned into memories with eight write clocks. Sign-off's mutant
prover cannot model those, so every survivor went unproved and the top's
control score fell to 17 of 20. With a register in each generate block the
scores are 29 of 30 and 18 of 20 again, as in 1.3. The tile's front checks
give 27 of 30 and 18 of 20 (26 and 18 in 1.3).

Spare flip-flops. Each spare group's ``clk`` flip-flops are clocked through
a clock gate of the group, whose ``GATE`` is held by the first spare's
``Q`` (reset low, ``D`` tied low) and whose ``SCE`` is ``scan_en``, so the
chains still shift them. One of the group's tie cells is now a tie-high,
which the ECO stage connects to ``GATE`` to open the gate when it takes a
spare. The ``ring_clk`` spares, at 20 MHz, keep their clock.

Tie cells at the SRAMs. The router's repair gives every tied input of a
block its own tie cell, which no limit asks for, and reports a held group
of more than one such pin as over its limits (the failure of R10; the
message is listed in the tools notes). The place stage now cuts each SRAM's tied pins of one polarity into
runs of at most eight along its edge, places a tie cell opposite the middle
of each run, fixed and held from repair, and stops on a pin farther than
80 um from its tie cell (72.3 um measured). 804 tie cells became 108.

SRAM clocks. Joined at a leaf after the tree, the SRAMs' clock pins came
0.09 to 0.20 ns after the registers' mean at the slow corner (R18), and the
hold repair strung about 430 buffers into their write data. Each now aims
at the mean less 0.25 ns: the tree stage tries the nearest candidate nets
by their arrival and times each at the pin. Two first versions of this
run's layouts, one joining the level above the leaves and one choosing a
net by its own arrival, put the SRAM clocks anywhere from 0.66 ns early to
0.38 ns late, which is why each candidate is now timed.

Clock roots. The tree builder had sized the chain from the ``ring_clk`` pin
down to ``inv_2`` and ``inv_4`` in one layout, which put every ring register
0.26 ns later. The chain from each clock pin to the first branching is now
set to full drive after the tree.

Tile tree. With the spare gates and the new banks the timing-driven tree
put the tile's feed port registers 0.14 ns after the mean at the fast
corner. The hold repair then placed 470 buffers, mostly into ``beat_data``,
and the routed cells filled 60.2% of the core, over the specification's
58% with its two points. The tile's tree is now built without the data paths
(``-no_timing``): 204 hold buffers, 59.9% of the core.

Outline. The gates took enough multiplexers out of the tile that its cells
alone gave a core one site narrower, and 263 tile pins and the top's
outline moved. The tile's core is now held at 1.3's 1146.72 x 638.82 um.
``scripts/lef_compare.py`` reads both levels' abstracts as 1.3's: the same
size and every pin's direction, use and shapes.

ECO stage. Two faults of the stage showed on these layouts. Its limits
repair put an ``sg13g2_buf_1`` at the head of a long SRAM address net,
whose new wire it could not yet see, and the study's ``buffers_at_pins``
layout ended at +0.351 ns. Its setup check read the nominal extraction at
the slow corner, 12% less capacitance than sign-off, and let the sort's
event counter through at +0.763 ns that the finish stage read as +0.345 ns.
The repair now uses no minimum buffer and the stage reads the slow corner's
capacitance. An input whose buffer the timing repair had taken out gets one
again (``ring_shift``, seen on one layout).

Hand-off. The layout's timer takes the early arrival at an output's
reference pin with its reconvergence credit, where OpenSTA and OpenROAD
take the late one. The fast corner's worst setup became such an output
(``result_data[1]``, 2.992 against 3.009 ns), so the read-back of the
resolved constraints failed by 17 ps. The constraints are now resolved in
OpenSTA on the hand-off netlist, as they are read back.

Figures
-------

The layouts were built from the RTL in this checkout with an empty build
folder (``make tile core``, about 6 minutes), and a second build after a
change to the ``Makefile`` made the same GDS of both levels byte for byte.
Release 1.3 was built the same way from ``7cf87ec`` in a checkout of its
own: its GDS, netlists and SPEF at three corners of both levels hash as in
R18.

Sign-off, with ``--record`` (``-j 4``, the tile first, since the top reads
its run)::

   SIGNOFF PASS ctp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS ctp_core: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ctp_tile-halo_pass: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF FAIL ctp_core-frame_flag (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record
           fail cells_added: 1 (at most 0)

The drill's only failure is the figure ``cells_added``, which counts the
tie-high cell that opens the spare flip-flop's clock gate, since its output
is open in the base; the frozen check's ``base_layers`` passed and both
layouts hold the same 108,545 instances. The drill's goal now allows that
one cell (``eco/frame_flag/README.rst``), and a run of ``frozen`` and
``goals`` then passed the four cell goals. The whole drill is signed off in
R20.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (R18)
     - 1.4 (R19)
   * - Tile setup (slow) and hold (fast), sign-off
     - +1.169, +0.069 ns
     - +0.696, +0.051 ns
   * - Top setup (slow) and hold (fast), sign-off
     - +0.713, +0.094 ns
     - +1.003, +0.050 ns
   * - ``shift`` setup, tile and top
     - +1.382, +2.107 ns
     - +1.278, +2.542 ns
   * - Power, tile and macro (``power_mw``)
     - 14.962, 88.945 mW
     - 14.340, 84.301 mW
   * - Tile cell area and routed utilization
     - 439,137 um2, 59.9%
     - 438,838 um2, 59.9% (58.6% without spares)
   * - Mutants, tile and top (all, control)
     - 26 and 18 of 30 and 20; 29 and 18
     - 27 and 18; 29 and 18
   * - Coverage, lines and branches
     - 100%
     - 100%
   * - Flat timing, setup (slow) and hold (fast)
     - +0.704, +0.080 ns
     - +0.594, +0.028 ns
   * - Reset path, slow and fast
     - 6.128, 2.404 ns (``result_data[38]``)
     - 5.778, 2.066 ns (``ring_out``)
   * - Spare reach, tile and top
     - 137.2, 136.4 um
     - 136.8, 141.2 um
   * - Scan flush, four-state reset, floorplan of the routed tile
     - pass
     - pass (the 21 chains shift 0 mismatches)

The flat timing's hold of +0.028 ns at the fast corner is into
``u_latency_buffer.g_sram[3]``'s write data at the top, whose sign-off
figure is +0.050 ns.

Layout study (``make layout-study``):

::

   layout                setup     hold  sram in  cells  worst setup path (func, slow)  margin 0.60 ns
   kept                 +1.003   +0.050   +1.152      1  u_latency_buffer.g_sram[4].u_sram.u_sram -> u_latency_buffer.read_data[144]$_DFF_P_  kept
   buffers_at_pins      +0.738   +0.072   +0.738     17  u_latency_buffer.record_write$_DFF_PP0_ -> u_latency_buffer.g_sram[3].u_sram.u_sram  kept
   pin_diodes           +0.851   +0.093   +0.851     16  u_latency_buffer.record_write$_DFF_PP0_ -> u_latency_buffer.g_sram[3].u_sram.u_sram  kept

In two of the three layouts the worst path of all now ends at an SRAM
input (``A_ADDR`` of word 3), which is where the SRAM clock's advance takes
its time; both keep the margin with 0.14 and 0.25 ns to spare.

Clock report, read flat (least, mean, greatest, ns)::

   flat     slow  clk      all       17702   1.653   1.973   2.488
   flat     fast  clk      all       17702   0.683   0.803   0.970
   flat     slow  ring_clk all        1308   1.579   1.812   1.904
   flat     fast  ring_clk all        1308   0.648   0.739   0.779
   ctp_core slow  clk      sram   1.832 to 2.124, 0.108 to 0.400 ahead of the top registers' mean
   ctp_core fast  clk      sram   0.733 to 0.844, 0.051 to 0.162 ahead of the top registers' mean

1.3's means were 2.018, 0.813, 1.819 and 0.725 ns, so each stays within
0.10 ns.

``make lef-compare LEF_BASE=`` (1.3's build)::

   lef compare: ctp_tile, size 1156.32 x 646.38 um, 334 pins in ..., 334 in ...
   lef compare: outline and every pin's direction, use and shapes are the same
   lef compare: ctp_core, size 3162.72 x 1572.48 um, 362 pins in ..., 362 in ...
   lef compare: outline and every pin's direction, use and shapes are the same

``make power-classes``::

   ctp_tile: 51649 cells, 14.340 mW, 0 unclassified
   ctp_core: 108545 cells, 26.941 mW, 0 unclassified
   macro power: 4 x 14.340 + 26.941 = 84.301 mW, sign-off power_mw of ctp_core 84.301 mW

The classes with 1.3's figures and the budget are in the release entry of
1.4 (``doc/releases.rst``). The hand-off views were built and read back in
this checkout (``make handoff``, 24 views).

Trials that did not ship
------------------------

Each was a whole layout, judged at sign-off's power and the own checks:

- The tile's tree built against the data paths: macro 82.44 mW (tile 13.90
  mW, top 26.86 mW), but 470 hold buffers, mostly into ``beat_data``, and
  60.2% routed utilization; with a skew bound of 0.1 ns, 60.1%.
- The tile's tree without the data paths and with ``sg13g2_buf_4`` as the
  cluster buffer: tile 14.17 mW (about 83.6 mW for the macro), but the flat
  mean insertion at the slow corner was 2.132 ns for ``clk`` (+0.114 against
  1.3) and 1.686 ns for ``ring_clk`` (-0.133).
- The top's setup repair at 0.65 ns on global routes and 0.6 ns on the
  extracted routes: 87.309 mW for the macro against 87.322 mW with 0.8 and
  0.7 ns, on an intermediate layout of this run.

What was not run here
---------------------

The gate-level runs, the release bars and the what-if runs of the hand-off
read-backs are in R20. The layout study's two other layouts are built for
the study only, and only the sign-off command's slack check judged them.
