Checks of the project's own
===========================

The installed ``signoff`` command judges both levels. The project adds only
the checks that the command does not make, and each of them was seen to
fail once on a bad input before it was trusted. ``make ci`` runs all of
them at every landing.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - What it holds
     - Seen to fail on
   * - Model self-checks (``make model-check``)
     - The default program against a direct computation at 6 to 10
       columns, the review's cases, record widths, ring packing, and the
       committed case files against a fresh run of the model. The program
       of configuration C in the ``switch`` case uses every field value,
       reads R0 two steps after writing it, passes in every direction and
       does not depend on the previous event.
     - Five corrupted default programs, a flipped bit in a copy of
       ``records_b.hex``, a line that is not hex, a missing file, and a
       model with a broken compare (31 passed, 7 failed). A flipped bit in
       a copy of ``records_c.hex``, and a program C that passes no register
       and compares R3 before writing it (35 passed, 5 failed).
   * - Program rules and the switch case's configuration D (in ``make
       model-check``)
     - Every program of the test cases writes ``R2``, ``R3``, ``O``, ``F``
       and ``G`` before it reads them, a step-16 write of ``R0`` or ``R1``
       leaves every code unchanged when the tile's state is carried from
       event to event, and configuration D of the ``switch`` case changes
       more than half of its records when an event runs step 1 of the
       previous configuration with steps 2 to 16 of D (43 checks pass).
     - Programs that read ``R2``, a neighbour's ``O`` or ``F`` first, and a
       program without ``G``, and the same mixture check on two
       configurations with the same step 1 (no record differs).
   * - Unit benches (``make unit``)
     - ``ctp_accept`` (window edges, queue, and an accept that waits
       through a stall of 4,106 records, which must leave the queue as a
       window drop during the stall and never be read), ``ctp_readout``
       (handshake, rate, reset) and ``ctp_sort`` (4,800 records against a
       direct sort). The power-up bench (``tb/power_up``) forces
       ``ring_commit``, the busy flag and every ring bit to random values at
       time 0 under both resets, and requires an all-zero ring, the default
       configuration in every tile and a working commit afterwards.
     - A scratch ``ctp_accept`` that checks the window only at the read
       (both stall checks fail). A scratch ring whose handshake is cleared
       only by a ring reset outside a commit (577 ring bits set after
       power-up, 40 wrong records).
   * - Size checks (``make elaborate-columns``)
     - ``ctp_core`` elaborates at 6 to 10 columns with its checks that
       beats, code beats, positions, total Et, SRAM words and result beats
       hold their fields.
     - A package whose total Et is one bit short.
   * - Benches
     - The tile's own bench (``tb/ctp_tile_tb.sv``) drives the tile's ports
       directly (see its runs in ``designs/ctp_tile.json``). The top-level
       bench checks every record and readout word
       against the model, the latency of
       every event, the handshake rules, the reset and commit behaviour
       (see the bench's runs in ``design.json``). Commits run at full
       rate, in spread traffic and in bursts, and once with each tile
       busy when the switching event is chosen. Restarts are made on every
       tile after one, two and three beats, and short core resets hit
       records inside the sort network.
     - A flipped record bit in one case file, and an expected latency moved
       by one cycle, in a scratch copy. The tile's bench fails on scratch
       copies of the RTL with a start taken without a valid beat, and with
       the second stage of the ``ring_commit`` synchronizer left out of the
       reset. Scratch copies of the RTL in which
       ``start_line`` of the sort network has no reset (``core_pulse``),
       the tile's staging takes a restart beat as a further beat
       (``framing``), tile 3 switches alone while busy (``switch``), and
       the sequencer fetches step 1 from the shadow store at a switch
       (``switch``, configuration D). A wrong event-number bit in the
       readout (``workload``, ``stall``).
   * - Flow checks in the placement stage
     - No unconstrained endpoint, no constraint that matches nothing, every
       macro inside the core, on the grid and clear of the others, every
       supply pin on a net that reaches the grid.
     - A constraint file without the ``code_*`` output delays (106 untimed
       endpoints), one with ``cfg_apply`` misspelled, an SRAM moved onto
       another and a tile moved outside the core, an opened VDD pin and a
       grid without its Metal4 straps.
   * - Floorplan and scan targets (``make floorplan-tile``)
     - Tile utilization, the top's outline of about 2:1, pin edges,
       orientations, channel, halos, routing layers, every flip-flop a scan
       flip-flop on exactly one chain of its clock. ``make floorplan-routed``
       holds both routed levels to the same targets.
     - ``cfg_apply`` moved to the north edge, ``u_tile2`` turned to R0, a
       top whose die was made 2,100 um high (aspect 1.51), and a missing
       layout file.
   * - Equivalence of the placed tile (``make equivalence-tile``)
     - The tile's netlist after placement and scan stitching against its
       RTL, with the scan inputs held and the scan outputs taken off.
       Before the proof, every register that nothing reads in the
       functional mode is listed (its output reaches no input but a scan
       data pin, through buffers and inverters, and no port but
       ``scan_out``). The spare flip-flops, which only the chains read, are
       let off by name, and any other such register fails the job, since
       the proof itself does not judge them.
     - One ``nand2`` of the netlist replaced by a ``nor2``. A register
       that nothing reads planted in the netlist
       (``make equivalence-tile-fault``, which must fail).

The tile is signed off with its own bench rather than in place in the
top's bench. It drives the tile's ports directly, which the top's bench
reaches only through the feeder, the configuration block and the ring:
beats and applies at every spacing that the interface allows, each reset
alone in mid-traffic with a transfer at the first edge after it, a core
reset asserted between clock edges or through a stopped clock, and
thresholds switched at loads 16 to 33 cycles after the previous load. Its
first run feeds the model's workload case at a tile's full rate with the
default program and thresholds, and this run gives the tile's power. Every
code is checked against the microprogram run as the specification
describes it, and the seven highest against the model's records. The runs
catch 26 of the 30 drawn mutants and 18 of the 20 in control logic, which
a release run counts, where the top's bench alone caught 24 of 30. The
mutants left change no port: the column control registers, whose input
during a reset is already the no-operation word, the copy of the seed
threshold, which the codes always sample 16 edges after it is loaded, and
the start bit of the feed port, which is read only with its valid bit.
Each was missed by three tests aimed at it (R10).

Checks of the routed layout
---------------------------

``make own-checks`` runs further checks on the routed layouts of both
levels, which the sign-off command leaves to the project. Their reports are
written under ``build/own``. Each check stops with an error on a miss, and
also on any input that it cannot read.

Flat timing (``make flat-timing``) reads both routed netlists, links
``ctp_core`` with the tile's netlist at ``u_tile0`` to ``u_tile3``, and
reads the top's parasitics and the tile's below each instance. Paths across
the tile boundary are therefore timed through the tile's own clock tree and
not through its timing view, as at sign-off. Each mode is timed at the slow
and the fast corner in a session of its own, from the constraints of the
mode with clocks propagated, and the worst paths between top and tile
registers are reported in both directions. A negative setup or hold slack
fails the check (recovery and removal count as setup and hold), and so does
a driver whose net has a load but no parasitics. Each corner reads the
extraction of its own corner for both levels (``final_slow.spef`` and
``final_fast.spef``), which the flow scales from one nominal extraction as
sign-off does, by 1.12 and 0.88 on capacitance. The constraints are the
hand-off's (``make handoff``), in which each port budget counts from the
clock pin of one register of the top, as at the top's sign-off, where the
tiles' registers are not seen. Read flat, the project's own constraints
would take the mean arrival over the tiles' registers too, about 0.3 ns
earlier at the slow corner, and the tower input's hold paths then missed by
0.06 ns (R10). The check was seen to fail on a tile SPEF cut short after
15,000 of its 22,804 nets (31,144 drivers without parasitics), and on a copy
of the functional constraints with ``clk`` at 6.5 ns (setup slack -0.388 ns
at the slow corner).

Scan shift (``make scan-shift``) traces every chain of the routed netlists
from its ``scan_out`` back to its ``scan_in`` through SCD pins, buffers and
inverters, and at the top through the tiles' chains. The chain lengths must
add up to the flip-flops of the netlists, and chain n must start at
``scan_in[n]``. A testbench then runs the netlists in the simulator with
the PDK's cell models and timing checks turned off, with ``scan_en`` and
``test_mode`` at 1 and both resets released. The ``clk`` chains are shifted
while ``ring_clk`` is stopped, and then the ``ring_clk`` chain while
``clk`` is stopped. Each chain receives a random pattern 37 bits longer
than itself, which must leave its ``scan_out`` bit for bit after exactly
as many edges as the chain has flip-flops. The check was seen to fail on a
copy of the tile netlist in which the SCE pin of one flip-flop of chain 3
was tied low (500 bits of chain 3 wrong).

The four-state reset check (``make xprop``) runs the RTL of ``ctp_core`` in
the simulator with the PDK's SRAM models, starting from an unknown state.
Both resets are asserted for four ``ring_clk`` cycles with both clocks
running and released together, with all inputs idle and ``scan_en`` and
``test_mode`` at 0. From three ``ring_clk`` cycles after the release and
for 40 more, ``result_valid``, ``result_start``, ``readout_valid``,
``readout_last`` and ``scan_out`` are sampled at every ``clk`` cycle and
``ring_out`` at every ``ring_clk`` cycle, and none of them may be unknown.
The check was seen to fail on a scratch copy of ``ctp_result_out`` whose
reset leaves ``sending`` alone (``result_valid`` unknown in 266 samples).

The IR-drop sum (``make ir-sum``) adds the static drops of both levels for
each supply net, as their last sign-off runs report them under
``build/signoff``, and holds each sum to 3% of the supply. A report counts
only if it was made from the layout that is in the build, compared by the
checksum of its DEF, because a drop of an earlier layout says nothing about
the present one. The check was seen to fail on a build without sign-off
reports, and on a tile report whose layout had since been rebuilt.

The clock report (``make clock-report``) gives the insertion delay of every
flip-flop of both clocks, midway between its early and late arrival, at
the slow and the fast corner in the functional mode. Each level is read
from its routed database with the flow's parasitics, the top with the
tile's timing view. Both levels are then read flat as in the flat timing,
where the delay to each tile's clock pin and the delay inside the tile are
given apart. The table gives the count, the least, mean and greatest delay
and their spread for each group, and the timer's setup and hold skew
(``report_clock_skew``, with uncertainty and CRPR). Sign-off holds the
registers on port paths within 3% of the period or 500 ps of the mean at a
level with macros, and within 2% or 300 ps without. The flat reading is
held to that limit, because the top's constraints read flat take their mean
over the tiles' registers too. The figures of each level are reported only,
since sign-off judges them. The check was seen to fail on a build without
the tile's routed database, and on the tile SPEF cut short that the flat
timing failed on.

The spare reach (``make spare-reach``) reads each level's routed DEF and
the PDK's cell LEF, groups the cells named ``spare_<group>_<kind>_<k>`` and
takes a group as complete when it holds an inverter, NAND2, NOR2, a22oi,
o21ai, mux2, xnor2, buffer, diode and ``clk`` flip-flop. Every placed cell
that is neither fill nor spare must lie within 150 um of a complete group's
centre, and every register that its clock pin traces to ``ring_clk``,
through buffers and clock gates, within 150 um of a group with a
``ring_clk`` flip-flop. The report gives the farthest cell of each level.
``make spare-reach-fault`` runs the same check on a copy of the tile's DEF
without group 8 and fails unless the check fails (267 cells then out of
reach, up to 161.5 um).

Hand-off read-backs and the layout study
----------------------------------------

Each hand-off view is read back in the rule that writes it (see the
integration notes). The LEF's read-back also judges the antenna figures of
every input against the PDK's technology LEF, whose smallest cumulative
ratio of the routing layers (200) and area ratio of the cut layers (20) it
reads. An input without diffusion area whose metal or cut area inside the
level, summed over the layers, exceeds the ratio to its gate area fails the
view, and so does one with metal but neither gate nor diffusion area. The
check was seen to fail on the released top LEF of 1.0 (18 inputs over 200,
up to 695 for ``ring_update``), on a technology LEF without either ratio,
on a pin whose gate area was taken out and on one whose cut area was
scaled 150 times. The released tile LEF passed it (largest ratio 44.1). At the top, since
release 1.2 places a diode beside every input, the read-back also fails on
any input without diffusion area. It was seen to fail on the top LEF of
1.1 (240 of 262 inputs without diffusion area).

The spare list of each level is read back against the routed DEF: every
row must name a placed component of that cell, place and orientation, every
spare component of the DEF must have a row, and every group must hold every
kind. It was seen to fail on a copy of the tile's list with one flip-flop
moved and on one with a row left out.

Every read-back rule depends on the content of the view and of every file
that its session reads: the scripts and what they source, the PDK's and the
SRAMs' Liberty of each corner that the session loads, the technology LEF,
the constraints with the sign-off SDC helper that they source, the layout
database, and the rules file itself. ``make handoff-dependencies`` takes
each rule's inputs from its recipe, and for each input runs make in
what-if mode with that file alone taken as changed and every other input
held old, over stand-in views in a scratch folder. It fails unless the
rule's own recipe is among the commands, and ``make signoff`` runs it after
the views. On a copy of the rules with the technology LEF taken off the
LEF rule it failed on both levels' LEF (168 of 170 inputs rerun). On the
rules of 1.0 it found 124 inputs whose change did not rerun the read-back.

``make layout-study`` builds the top three times from the same netlist and
tile, each in a build folder of its own: the layout kept, the same with the
top's input buffers at their pins, and the same with diodes at the
``ring``, ``scan_in`` and ``accept_event`` inputs placed before global
placement. Sign-off's slack check times each layout, and
``scripts/study_table.py`` tabulates the worst setup slack in ``func`` at
the slow corner with its path, the worst hold at the fast corner and the
worst setup slack into the sort's, the feeder's and the SRAM read
registers. The study fails if a layout's setup slack is under 0.60 ns or
its hold negative, or if a run left no report or figure. It was seen to
fail on the three layouts of release 1.0, its RTL and flow (setup +0.612, +0.158 and
+0.560 ns, R12) and on a missing run folder.
