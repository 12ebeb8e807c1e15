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
       records inside the sort network. The ``edges`` case, which the
       ``framing`` run sends, holds a candidate of Et 32 that must rank
       above the zero codes of lower positions in its row, so that a pair
       differing only in Et bit 5 meets at the compare of lanes 3 and 5 in
       the second half of the sort network. The ``shift_mode`` run shifts
       300 ``clk`` cycles at 50 ns with ``ring_clk`` stopped and then 300
       ``ring_clk`` cycles with ``clk`` stopped, driving random ``scan_in``
       and tower beats, and a second time with ``rst_n`` released in
       shift. Twice more it shifts a configuration into the ring with no
       update, runs one ``clk`` edge in shift with ``rst_n`` high, and
       then four ``clk`` edges with ``scan_en`` low and the resets still
       released, as at a scan capture: once in ``func`` and once with
       ``test_mode`` still 1. The RTL's assertions are left enabled, while
       the port and ring checks are held off in shift and in these
       captures. After each return to ``func`` through both resets, 30
       events must give their records and readout, and a commit its
       status. The sign-off bench takes twelve runs at
       most, which ``design.json`` fills, so ``shift_mode`` is the
       sign-off's extra bench (``signoff/ctp_core.toml``), where it counts
       for coverage and mutants but not at the release bars, and ``make
       bench-shift`` runs it in Verilator and in the simulator at every
       landing.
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
       readout (``workload``, ``stall``). A rank compare of that lane
       pair that takes Et bit 5 as equal whenever bit 4 is equal (``framing``,
       the Et 32 candidate out of order in both records). The RTL of
       ``055cd9a``, whose assertions were not disabled while ``scan_en`` is
       1 (``shift_mode`` stops on ``shadow_load_only`` at the second
       ``clk`` edge of shift), and that of ``b57b560``, whose
       ``shadow_load_only`` judged at the first edge after shift the change
       that the shift edge made (it stops at the first capture edge).
       ``make bench-shift-fault`` plants each of these two forms of the
       assertion in a copy of the RTL and passes only if both simulators
       stop on it with each. It failed, as it must, with a bench that held
       ``scan_en`` low in shift, and with a bench that had no capture.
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
thresholds switched at loads 16 to 33 cycles after the previous load. The
tile's ``ring_rst_n`` comes from the top's ``keep`` register, which stays
high while a commit runs, so the bench lowers it during a commit only
together with ``ring_commit``, as the commit ends. Its first run feeds the
model's workload case at a tile's full rate with the default program and
thresholds, and this run gives the tile's power. Every code is checked
against the microprogram run as the specification describes it, and the
seven highest against the model's records.

On the RTL with the segment clear that reads only ``ring_rst_n`` the runs
catch 28 of the 30 drawn mutants, a further one being proved to change no
output, and 18 of the 20 in control logic (the tile's sign-off run of R22,
which the release run R23 repeats), where the top's bench alone caught 24
of 30 (R10). Each
of the four left takes the reset off one register. The register then keeps
its value from the fall of ``rst_n`` until the next ``clk`` edge, where it
is loaded again, with the no-operation word or from the port, and none of
them reaches a port:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Register
     - At the first edge after the fall
   * - 0
     - output gate enable of column 5 (``u_sequencer.control``)
     - opens the column's output clock once, and its ``O`` registers load 0
       from the output selects, which have a reset. ``O`` is don't-care
       after a reset until the next load and the steps after it, the next
       load comes four edges later at the earliest, and a program writes
       ``O`` before it reads it.
   * - 14
     - compare direction of column 0 (``u_sequencer.control``)
     - nothing, since the compare is read only through the flag enables,
       which have a reset and are low.
   * - 106
     - AND enable of flag F in column 3 (``u_sequencer.control``)
     - nothing, since the compare register and operand B select no
       register, so the compare is true and F keeps its value.
   * - 98
     - ``beat_start``
     - nothing, since it is read only with ``beat_valid``, which has a
       reset and loads at the same edges.

Mutants 14, 98 and 106 change no output under any input, but the check's
proof did not finish for them in its time. Mutant 0 shows only with a
program that reads ``O`` before writing it, which the program rules forbid.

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

The insertion check (``make clock-insertion``) reads the flat rows of that
report and holds the macro's mean insertion of each clock at each corner
within 0.10 ns of release 1.4's, which ``doc/clock_insertion_base.txt``
holds as read by the same report from a build of ``61f16ef`` (``clk``
1.973 and 0.803 ns, ``ring_clk`` 1.812 and 0.739 ns at the slow and fast
corners): the chip's clock tree is balanced against these means. It fails
on a miss, on a base row that the report lacks, on a malformed base line and
on a report without flat rows. It failed on the layouts of ``26200fa``,
whose ``clk`` came 0.101 ns late at the slow corner.
``make clock-insertion-fault`` passes only if the check fails on the base
moved 0.15 ns early, and on all four means, so that a failure of another
kind (a malformed base, a missing report) does not count; it failed there
on all four means, and a malformed base made the fault run fail.

The spare reach (``make spare-reach``) reads each level's routed DEF and
the PDK's cell LEF, groups the cells named ``spare_<group>_<kind>_<k>`` and
takes a group as complete when it holds an inverter, NAND2, NOR2, a22oi,
o21ai, mux2, xnor2, buffer, diode, ``clk`` flip-flop, clock gate and
tie-high cell. Clocks are traced from each clock pin through buffers and
clock gates, the spares' own included, and every spare flip-flop must reach
a clock port. Every placed cell that is neither fill nor spare must lie
within 150 um of a complete group's centre, and every register that traces
to ``ring_clk`` within 150 um of a group whose ``ringflop`` traces to
``ring_clk``. The report gives the farthest cell of each level.
``make spare-reach-fault`` runs the same check on two copies of the tile's
DEF and fails unless the check fails on both: one without group 8, and one
with the ring spares' clock pins taken off their nets. On the layouts of
commit ``8dfd457`` the first left 254 cells out of reach (up to 184.6 um),
and the second 10 spare flip-flops without a clock and all 276 ``ring_clk``
registers out of reach.

Power by class and unit
-----------------------

``make power-classes`` reads the instance power table of each level's
sign-off run and the routed DEF, and sums power and cells by the class of
each cell, by unit, by clock and clock-tree level, and by flip-flop bank,
into a text table and a TSV per level and one for the macro under
``build/own/power`` (``POWER_BUILD`` names another build folder). A
flip-flop is taken as gated when its clock pin traces back through buffers
and inverters to a clock gate, and a cell whose name carries no unit takes
the unit of most of its loads. It is a report and judges no figure, but it
stops on a missing table, column or layout, on a row that it cannot read,
on an instance that the table and the DEF do not share (fill aside), and
when four tiles and the top do not add up to the top's sign-off power
within 0.005 mW. ``make power-classes-fault`` passes only if it fails on a
copy of the tile's table without the ``switching_w`` column and on one with
an instance renamed. On the tables of R18 it failed on both, the second
with one instance only in the table and one only in the layout.

Outline and pins against a release
----------------------------------

``make lef-compare LEF_BASE=FOLDER`` reads each level's abstract and the one
in another build folder, such as the last release's rebuilt from its
commit, and compares the macro's size and origin and each pin's direction,
use and port shapes (layers, rectangles, polygons). Antenna figures,
obstructions and the order of pins are left out. It prints what differs and
fails on any difference, and with an exit of 2 on a file that it cannot
read or a missing ``LEF_BASE``. On R19 it read both levels as release 1.3's
(334 and 362 pins); a copy of the tile's abstract with ``code_data[0]``
moved by 0.48 um failed with that one pin. It is run by hand, since it needs
the other build, and is not part of ``make ci`` or ``make signoff``.

Gate-level runs with the timer's delays
---------------------------------------

``make gls`` runs the routed netlists of both levels in the simulator with
the delays and timing checks that the timer writes for the slow and the fast
corner: every run of the top-level bench except ``shift_mode`` (its
``clk`` leaves the functional period, which the harness holds), the scan
flush, the ring crossing run and the four race runs at each corner, six at a time
(``GLS_JOBS``), the long runs first as their inputs are ready. The layouts
must be built first, and the own check ``reset-path``, whose arrivals the reset rules read, is made as
needed. Each run leaves its log, the simulator's report of timing-check
violations, the reset probe, the report of the reset rules and a verdict
line under ``build/gls/CORNER/RUN``,
and ``make gls`` ends with a count of passed and failed runs and the three
runs that must fail (below). A run is made again when a file that it reads
changes, and a failed run is always made again.

One timer session for each corner reads both netlists, links the tile's at
``u_tile0`` to ``u_tile3``, and reads the top's extraction and the tile's
below each instance, as the flat timing does, with the Liberty files of that
corner. It stops on a driver that has a load but no parasitics. With the
functional constraints and the clocks propagated, it writes the SDF of the
whole hierarchy and a table of the figures that the runs need: the period and
the mean arrival of each clock at its registers, the band from the earliest
to the latest arrival, and the input and output delays of every port in both
modes, as the timer resolved them. The mean arrival is the one from which the
constraints count the port budgets when they are read flat. The slow corner's
runs take the maximum delays of the SDF and the fast corner's the minimum.
``scripts/gls/prepare.py`` then writes a copy of the top netlist whose module
is named ``ctp_core_routed``, the table of scan chains, the list of excused
registers, the table of every flip-flop with or without a reset and the
reset probe (below), and, for each corner, the SDF that the simulator reads,
which is the timer's without the timing checks of the excused registers.

.. list-table::
   :header-rows: 1

   * - Mean arrival (band), ns
     - Slow corner
     - Fast corner
   * - ``clk``
     - 2.018 (1.655 to 2.432)
     - 0.813 (0.684 to 0.971)
   * - ``ring_clk``
     - 1.819 (1.532 to 2.010)
     - 0.725 (0.619 to 0.815)

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Run
     - Bench
     - What it holds
   * - the twelve runs of the bench, from ``workload`` to ``commit_reset``
     - the top-level bench, compiled with ``CTP_GATE_LEVEL``, on the harness
       below
     - the bench's own comparison with the model, its reset checks held to
       the bound, and the harness's port timing, release and unknown-value
       checks
   * - ``scan``
     - ``tb/gls/scan_flush_tb.sv``
     - the scan flush in the shift mode at 20 MHz: the chains as the scan
       shift check traces them, the ``clk`` chains shifted with ``ring_clk``
       stopped and then the ``ring_clk`` chain with ``clk`` stopped, each with
       a random pattern 37 bits longer than itself. Every ``scan_in`` changes
       at the mean arrival plus its input delay of the corner's side, every
       ``scan_out`` is compared at the arrival plus the period minus its
       output delay and must not move outside its window.
   * - ``ring``
     - ``tb/gls/ring_cross_tb.sv``
     - eight events under the default configuration, a ring load of
       configuration B of the commit case and 300 commits, eight events that
       must give B's records, and the ring read back, whose configuration
       must be B's and whose status must count the eight events. ``ring_clk``
       runs 3 ps slower than seven ``clk`` periods, starting with its edges
       at the registers together with those of ``clk``, so that over the
       commits its edges move 8.07 ns against ``clk`` and the crossings
       launch at every point of the ``clk`` period. Every port is timed as in
       the scan run, the ring inputs at their minimum at the fast corner.
   * - ``race_update``, ``race_shift``, ``race_overlap``, ``race_pulse``
     - ``tb/gls/ring_race_tb.sv``
     - a reset asserted at the phases of ``ring_clk`` where it races, from the
       timer's windows, and the whole ring, the shadow registers and
       ``ring_out`` checked against the specification's outcomes (section
       "Races of the resets in the ring" below)

A run passes only if the simulator exits with 0, the SDF annotation matched
every cell and resolved every wire without a parse error, the simulator's
count of violations equals the rows of its report, the bench's pass lines
are present, and no error line is. The scan and ring runs must report no
violation. In a bench or race run every violation must be excused by one of
the reset rules below.

Port timing of the top-level bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/gls/ctp_core_timed.sv`` is a module named ``ctp_core`` that holds the
routed top and passes clocks, inputs and resets to it through transport
delays, so that the bench instantiates it as ``dut`` as it stands. The bench
drives its ``clk`` inputs 20% into the cycle (1.5 ns) and samples every output
at the falling edge of ``clk``, and it drives and samples the ring port at the
falling edge of ``ring_clk``.

With L the mean arrival of ``clk``, D the input delay of a port (its maximum
at the slow corner and its minimum at the fast one) and Dref the least D of
the ``clk`` inputs, the netlist's ``clk`` edges lead the bench's by L + Dref −
1.5 ns and each input is delayed by D − Dref. Every input therefore changes L
+ D after the netlist's edge, as the constraints say. An output launched by a
netlist edge is sampled by the bench L + Dref + 2.25 ns after that edge. The
harness fails the run if an output changes earlier than L + Omin after a
netlist edge, or later than the bench's sample or P + L − Omax, whichever
comes first, so that the value that the bench compares is the one that the
constraints hold from P + L − Omax to P + L + Omin. At the slow corner the
bench samples inside that window. At the fast corner it samples before the
window opens, and the outputs are held there to a stricter window than the
constraints give.

The ring port follows the same rule, with the falling edge of ``ring_clk`` as
drive and sample time. Its inputs take their maximum delay at both corners,
because an input that changes at its minimum delay reaches ``ring_out`` one
``ring_clk`` cycle later than the bench expects. The ring run drives them at
their minimum at the fast corner.

The figures below are those of R17, on the layouts of 1.2 and 1.3. The
harness reads the timer's mean arrivals of each layout it runs: on the
layouts of 1.4 (R20) they are 1.973 and 0.803 ns for ``clk`` and 1.812 and
0.739 ns for ``ring_clk`` at the slow and fast corners, against 2.018,
0.813, 1.819 and 0.725 ns here, and every figure that counts from them
moves with them.

.. list-table::
   :header-rows: 1

   * - Harness figure, ns (run R17)
     - Slow corner
     - Fast corner
   * - ``clk`` edges of the netlist lead the bench's by
     - 3.518
     - −0.587
   * - Inputs change after the netlist's ``clk`` edge
     - 5.018 (``accept_*`` 5.418)
     - 0.913
   * - ``result_*`` may change after the edge
     - 2.018 to 5.768
     - 0.813 to 3.163
   * - ``readout_*`` and ``scan_out[19:0]`` may change after the edge
     - 2.018 to 6.518
     - 0.813 to 3.163
   * - ``ring_clk`` edges of the netlist lead the bench's by
     - −3.181
     - −4.275
   * - Ring inputs change after the netlist's ``ring_clk`` edge
     - 21.819
     - 20.725
   * - ``ring_out`` and ``scan_out[20]`` may change after the edge
     - 1.819 to 21.819
     - 0.725 to 20.725
   * - Delay of ``rst_n`` and of ``ring_rst_n``
     - 0.776 and 4.952
     - 3.664 and 4.992

The netlist starts at time 0 with both resets asserted and both clocks
running, as at power-up, and follows the bench's resets from its first
assertion, 1 ns later. Each reset keeps one delay for both edges, so a
pulse keeps its width. The run fails if the bench changes a ``clk`` input at
any other time than its drive time or a ring input at any other time than
the falling edge, if a clock's period differs from the constraints', on an
unknown control output or ``ring_out`` once the resets have acted, and on an
unknown data output while its valid is high. ``readout_data`` loads the
FIFO's read data while the port is idle, which is unknown until the SRAM has
been written, in the RTL as well.

Resets at gate level
~~~~~~~~~~~~~~~~~~~~

From the fall of ``rst_n`` at the netlist's port until the specification's
bound of 6.8 ns has passed, the outputs may change at any time, since the
clear moves them at no edge. After the bound the window check applies
again, while the reset is held and after it. At gate level the bench's check
that ``result_valid`` and ``readout_valid`` are low in the reset counts from
that fall plus the bound, and every ``result_*`` and ``readout_*`` output
must be 0 at the bound itself. The zero-delay runs keep their check at the
first falling edge of ``clk``. The fall that counts for the bench is the
netlist's next fall after its own, or the present one if the netlist's
reset is still low, as at power-up. The fall of ``ring_rst_n`` reaches no
output through a clear, and ``ring_out`` stays in its ``ring_clk`` window.

Releases are placed so that the netlist samples each one at the edge that
the bench's model expects. At gate level the bench asks the harness, before
each release of either reset, how long to wait. The harness predicts when
the release would reach the first stage of every synchronizer of that port
(``u_core_reset`` and ``u_core_ring_reset`` for ``rst_n``, ``u_ring_reset``
for ``ring_rst_n``), from the delay from the port to the stage that the run
measured at power-up and from the stage's clock edges as seen so far. It
returns the first time, in steps of 0.05 ns, at which the release reaches
each stage at least 0.8 ns from its clock edges and 0.3 ns outside its
clock's arrival band, and at the edge that stands for the bench's first edge after
the release. A release that already fits is not moved. The test's intent
stays, because the reset's assertion, which is what ``core_pulse`` and
``commit_reset`` walk over the commit and the ``clk`` period, is not moved,
and a release is moved later by less than a period of its clock, so the
pulse still ends within a cycle of where the bench put it, and the bench's
model follows the moved release. The harness then checks every release at
the stage itself: it must come at least 0.5 ns after the stage's last clock
edge and before its next one, outside the band, at least 1.0 ns after the
stage's reset fell, and at the edge that stands for the bench's first edge
after its release.

Each bench run writes a probe file with every change of every register's
RESET_B (the 2,654 flip-flops with a reset) and every change of the
netlist's reset ports. The simulator's violation report gives the register,
the check, its reference edge, the data event and the limit, in ps.
``scripts/gls/excuse.py`` sorts every violation by three rules, from the
probe of the same run, and lists the instances that each rule excused with
their counts in ``excused.txt``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rule
     - Excuses
   * - reset low
     - a setup or hold violation on a register whose RESET_B is low across
       the whole window from the reference edge less the larger of the limit
       and the event's distance, to the edge plus the same
   * - reset falls
     - a setup or hold violation on a register whose RESET_B falls inside
       that window or after it, before one ``clk`` period has passed from
       the edge, so that the clear replaces whatever the edge stored
   * - unreset window
     - a setup or hold violation on a register without a reset that is in
       one of the don't-care groups of the interface document, on a data
       change after a fall of ``rst_n`` or ``ring_rst_n`` at the port, at an
       edge no later than the register's first edge after that fall plus the
       timer's latest arrival at its D or SCD from the port (``reset-path``);
       its first edge is taken as less than one period of its group's clock
       after that time

The same rules apply to the other cells that hold state or time a clock.
A clock gate whose flip-flops all lack a reset and fall in groups of one
guard counts as a register of those groups, with the timer's latest
arrival at its GATE or SCE pin. A clock gate whose flip-flops all have a
reset (the configuration shadow registers) is
excused only if every one of its flip-flops meets the first or the second
rule at the gate's edge, since the clear then replaces whatever a cut
clock stored. An SRAM is matched by its group like a register without a
reset, with the latest arrival at any of its inputs but the clocks: the
record memory and the readout FIFO are don't-care after a core reset, since
every address read after it was written after it. The fast corner's
``commit_reset`` run first failed on exactly these cells (a tile's column
clock gate, the shadow gate, the status gate and the SRAMs' enables), which
led to the rule.

Any other violation fails the run, and so does every recovery, removal or
width violation, whatever RESET_B shows. The kit's cells check setup and
hold only on D, SCD and SCE against CLK, so a setup or hold violation is on
a data or scan pin. ``u_sort.total_table`` and the other groups are matched
by the patterns in ``tb/gls/reset_groups.tsv``, with a tile's prefix
``u_tileN`` taken off. The next edge of a register with a reset is taken as
one ``clk`` period after the edge, the shortest period, which is stricter
than needed for ``ring_clk`` registers.

An excused violation leaves the register unknown. The harness's and the
bench's checks of unknown outputs and of every record fail if it reaches an
output or a result, and a register with a reset that took it after its
release would pass it on to one.

Races of the resets in the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring reads each reset through one sampling register on ``ring_clk``
(specification, section "Resets on the ring clock"). The race runs assert a
reset at the phases where that register, or in an older design any ring
register or clock gate, samples it, and check that the whole ring takes one
of the specification's outcomes. ``tb/gls/ring_race_tb.sv`` drives the
routed top's ports itself, with both clocks at their constraints' periods,
the ring inputs at their input delay after the edge as in the ring run, and
``ring_out`` sampled at the period less its output delay. It includes the
reset probe, so that the reset rules judge its violations as in a bench run.

``scripts/gls/race.tcl`` writes the figures of each corner
(``build/gls/CORNER/race.tsv``). With the flat netlists, their extraction,
the functional constraints and the clear arcs open, it times the fall of
``rst_n`` and of ``ring_rst_n`` to the D, SCD and GATE pins of every
``ring_clk`` register and clock gate, the synchronizers' own stages left out,
and lists for each pin that the fall reaches the earliest and latest
arrival, the ``ring_clk`` arrival at its register and the library's setup
and hold limit. A pin is a clock-gate enable, a control register's input, a
segment register's input or a scan input. The bench turns each row into a
window of the fall's time at the port against the ``ring_clk`` edge at the
port (the clock arrival less the arrival of the fall, widened by the
limits), with the maximum delays at the slow corner and the minimum at the
fast one.

The trials of a run are placed from the windows of the enables and control
inputs:

* before, 0.25 ns ahead of the earliest window;
* inside, at the middle of each cluster of windows (middles within 0.05 ns
  form one), and between two clusters, at most six such points spread over
  them;
* after, 0.25 ns behind the latest window.

The points before and after are then moved until they are 0.1 ns clear of
every window in the table, the scan inputs included. Releases follow the
harness's rule: each reaches every first stage of its synchronizers at least
0.8 ns from its clock edges and 0.3 ns outside the clock's arrival band, and
at least 1.5 ns after the fall. Each trial starts from the ring loaded with
a known image (configuration B of the commit case, or its complement, with a
status pattern whose first bit is 1), and ends by shifting the whole ring
out while the next image goes in. The ring read back is compared segment by
segment (the top's configuration, each tile, the status), and it must equal
one of the outcomes as a whole. The shadow registers of the top and of every
tile are read from the netlist, since the ports can show them only through
events.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Run
     - Reset
     - Outcomes
   * - ``race_update``
     - ``ring_rst_n`` falls at the edge that takes ``ring_update``
     - the commit starts on the whole image and every shadow register takes
       it, or no commit starts and the shadows are unchanged. The ring reads
       all zero after the reset in both, and ``ring_out`` is high from the
       second edge after the update until the commit ends, or low.
   * - ``race_shift``
     - ``rst_n`` falls at edge E, two edges after the update, with
       ``ring_shift`` high from E to E + 4
     - every configuration segment shifted three times (S = E) or twice (S
       = E + 1), the status all zero, the defaults in every shadow register,
       ``ring_out`` low from E + 1
   * - ``race_overlap``
     - ``rst_n`` falls at E while a ring reset is applied, whose release the
       first stage samples at E - 1 or at E
     - every segment kept and the status zero, or every segment cleared.
       With the release at E - 1 only the first; with it at E the second
       before the window and inside it, and the first after it. Defaults in
       the shadows, ``ring_out`` low from E + 1.
   * - ``race_pulse``
     - ``rst_n`` low for less than a ``ring_clk`` cycle at E
     - the configuration segments kept, the status zero, the defaults in the
       shadows 40 edges later, ``ring_out`` low from E + 1

Where the run has two outcomes, a trial before the window must give that of
S = E and one after it that of S = E + 1, so that each run shows both
resolutions. Inside the window the simulator, with the sampling register's
checks off, takes the new value, since both windows lie wholly before the
register's clock edge.

On the restated ring each reset reaches one register, besides the scan
inputs. The windows, as times of the fall at the port from the ``ring_clk``
edge there (negative before the edge), on the layouts of release 1.5
(``build/gls/CORNER/race.tsv`` of run R24):

.. list-table::
   :header-rows: 1

   * - Pin
     - Slow corner, ns
     - Fast corner, ns
   * - ``u_ring.keep`` D (``ring_rst_n``)
     - -0.271 to -0.161
     - -0.071 to -0.041
   * - ``u_ring.core_ok`` D (``rst_n``)
     - -0.542 to -0.452
     - -0.160 to -0.120
   * - scan input, ``ring_rst_n``: ``u_ring.request`` (from
       ``u_ring_reset.stage1``)
     - 0.081 to 0.191
     - 0.023 to 0.063
   * - scan inputs, ``rst_n``: ``u_ring.busy``, ``u_ring.core_ok``,
       ``u_ring.status[44]``
     - -1.437 to -1.327, -0.963 to -0.853, 0.435 to 0.545
     - -0.414 to -0.374, -0.289 to -0.249, 0.161 to 0.191

Every race run passed on these layouts at both corners in R24, each trial
with the outcome below (before, inside, after the window; for
``race_overlap`` with the release at E - 1, then at E). The violations that
the reset rules excused are on ``clk`` registers held in the core reset
("reset low"), and in the slow ``race_overlap`` one register without a
reset in its window ("unreset window").

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Run
     - Falls at, ns
     - Slow corner
     - Fast corner
   * - ``race_update``
     - -0.521, -0.216, +0.299 (slow); -0.321, -0.056, +0.209 (fast)
     - pass, 249 s: no commit, no commit, commit
     - pass, 477 s: the same
   * - ``race_shift``
     - -1.072, -0.497, -0.202 (slow); -0.520, -0.140, +0.300 (fast)
     - pass, 266 s: three, three and two shifts of every segment
     - pass, 443 s: the same
   * - ``race_overlap``
     - as ``race_shift``
     - pass, 387 s: kept and cleared, kept and cleared, kept and kept
     - pass, 672 s: the same
   * - ``race_pulse``
     - as ``race_shift``
     - pass, 241 s: configuration kept and status cleared in all three
     - pass, 389 s: the same

Each run took four to eight minutes beside the other gate-level runs of
``make gls``. In R22 the overlap case's second release was sampled at
E + 1, and its trial after the window expected the ring kept and found it
cleared on the final RTL, since ``keep`` samples the synchronizer's output,
which rises at R + 1 (``22abffd``). The release at E puts the two outcomes
on either side of the core reset's window.

The same runs on the layouts of release 1.4 fail at both corners (see
"Seen to fail"). There the falls reach every clock-gate enable and the
handshake registers, whose windows spread over 2.7 ns at the slow corner
(from the gates of tiles 0 and 2 at −3.65 ns to ``ring_commit`` at −0.99 ns)
and 0.8 ns at the fast one. Trials that miss every window fail there too,
but only on the restated behaviour (the ring shifting from S, the status
kept after a core reset), which the older design never had. The races
themselves show as violations at the handshake registers and the gates, and
as segments that disagree inside one ring. The ring reset cannot clear a
segment at the update's edge while the commit starts, as the integration
notes feared for ``race_update``. At the slow corner its path to the tiles'
gates is about 1.0 ns longer than to ``ring_commit`` and the gates' edges
come 1.2 ns earlier, so their windows lie 2 ns ahead of ``ring_commit``'s,
and a fall that the gates take before the edge reaches ``ring_commit``
before it too (0.35 to 0.6 ns ahead at the fast corner).

Excused registers
~~~~~~~~~~~~~~~~~

The kit's flip-flop model turns a violation into an unknown output. The timing
checks of these registers are switched off, by leaving them out of the
simulator's SDF, and no others. ``scripts/gls/prepare.py`` finds every
instance of ``ctp_sync`` and ``ctp_reset_sync`` in the RTL below ``ctp_core``,
and the registers ``keep`` and ``core_ok`` of ``ctp_ring`` where the RTL has
them, matches each register by its RTL name in the netlists, fails unless exactly
one flip-flop matches, and lists them with their reasons in
``build/gls/excused.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Reason
   * - ``u_config.u_commit_sync.stage1``
     - first stage of the synchronizer of ``ring_commit`` into ``clk``, whose
       data changes at any time against ``clk``
   * - ``u_tileN.u_ring.u_commit_sync.stage1``, N = 0 to 3
     - the same in each tile
   * - ``u_ring.u_ack_sync.stage1``
     - first stage of the synchronizer of ``commit_ack`` into ``ring_clk``
   * - ``u_core_reset.stage1`` and ``stage2``
     - reset synchronizer of ``rst_n`` into ``clk``: both registers take the
       port's reset, which is asserted at any time and whose release is only
       bounded in delay
   * - ``u_ring_reset.stage1`` and ``stage2``
     - the same for ``ring_rst_n`` into ``ring_clk``
   * - ``u_core_ring_reset.stage1`` and ``stage2``
     - the same for ``rst_n`` into ``ring_clk``
   * - ``u_ring.keep``
     - samples the first stage of ``u_ring_reset``, which falls at any time
       against ``ring_clk``. Every ring register and gate reads the ring reset
       only through it, so either resolution is one outcome for the whole
       ring, and the race runs assert the reset on both sides of its window.
   * - ``u_ring.core_ok``
     - the same for the first stage of ``u_core_ring_reset``

Exceptions of the constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints hold no multicycle path. Every false path and bound below is
between the two clocks or from a reset port.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Exception
     - Level, mode
     - Run that exercises it
   * - ``set_max_delay 7.5`` and ``set_false_path -hold`` from ``rst_n`` and
       ``ring_rst_n``
     - top, ``func``
     - every run of the bench (both resets at power-up and released at
       their synchronizers, which the harness checks), ``core_reset``,
       ``core_pulse`` and ``commit_reset`` (core resets in traffic, the last
       two at every phase of ``clk`` and of a commit), ``ring_reset`` and
       ``ring_reset_commit`` (ring resets, also during a commit), and
       ``ring`` (releases placed between bands). The assertion's paths
       through the registers' clear, which the bound does not cover, are
       the own check ``reset-path``
   * - the same
     - top, ``shift``
     - none: the scan run holds both resets released, as a tester does, so
       the ports' paths to every reset pin are timed by sign-off alone
   * - ``set_max_delay 7.5`` and ``set_false_path -hold`` from ``ring_clk`` to
       ``clk`` (``ring_commit`` into its synchronizers, the configuration
       segment into the shadow registers)
     - top and tile, ``func``
     - ``ring`` (300 commits at every point of the ``clk`` period), and
       ``commit``, ``idle_commit``, ``switch``, ``ring_reset_commit``,
       ``commit_reset`` and the other bench runs at the bench's phases
   * - ``set_max_delay 7.5`` and ``set_false_path -hold`` from ``clk`` to
       ``ring_clk`` (``commit_ack`` into its synchronizer, the status words
       into the ring)
     - top, ``func``
     - the same runs. In ``ring`` the acknowledgment reaches its first stage
       3 to 11 ns and 26 to 34 ns before the ``ring_clk`` edge, never inside
       its window, since it follows the edge that started the commit by a
       fixed count of ``clk`` cycles
   * - all of the above
     - top and tile, ``shift``
     - none: the scan run stops one clock while the other shifts, so no path
       between them launches and captures

Results
~~~~~~~

On the layouts of release 1.4, in the release run R20. The counts are the
violations that each rule excused (reset low, reset falls, unreset window):

.. list-table::
   :header-rows: 1

   * - Run
     - Slow corner
     - Fast corner
   * - ``workload``
     - pass, 146 s (0, 0, 0)
     - pass, 98 s (0, 0, 0)
   * - ``core_reset``
     - pass, 952 s (0, 0, 0)
     - pass, 641 s (15, 0, 0)
   * - ``ring_reset``
     - pass, 834 s (0, 0, 0)
     - pass, 551 s (0, 0, 0)
   * - ``ring_reset_commit``
     - pass, 1,569 s (0, 0, 0)
     - pass, 1,049 s (0, 0, 0)
   * - ``commit``
     - pass, 880 s (0, 0, 0)
     - pass, 587 s (0, 0, 0)
   * - ``idle_commit``
     - pass, 351 s (0, 0, 0)
     - pass, 246 s (0, 0, 0)
   * - ``accept``
     - pass, 3,016 s (0, 0, 0)
     - pass, 2,092 s (0, 0, 0)
   * - ``framing``
     - pass, 102 s (0, 0, 0)
     - pass, 58 s (0, 0, 0)
   * - ``switch``
     - pass, 2,809 s (0, 0, 0)
     - pass, 2,104 s (0, 0, 0)
   * - ``core_pulse``
     - pass, 64 s (0, 0, 0)
     - pass, 32 s (26, 0, 13)
   * - ``stall``
     - pass, 1,549 s (0, 0, 0)
     - pass, 1,066 s (0, 0, 0)
   * - ``commit_reset``
     - pass, 3,365 s (1141, 26, 356)
     - pass, 2,789 s (1119, 4, 233)
   * - ``scan``
     - pass, 92 s
     - pass, 87 s
   * - ``ring``
     - pass, 75 s
     - pass, 69 s

Every run passed. Of the 2,933 violations, 2,301 were excused by "reset
low", 30 by "reset falls" and 602 by "unreset window", and none was
refused. ``commit_reset``, which asserts ``rst_n`` 286 times at every phase
of ``clk``, gave all but 54 of them; ``core_pulse`` and ``core_reset`` at
the fast corner gave the rest. The 45 power-up violations that each slow run
of 1.3 showed (tile registers that the reset holds and
``u_sort.beat_codes``) are gone on these layouts. Each run's
``excused.txt`` lists the instances with their counts. In R18, on the
layouts of 1.3, every run passed too, with 3,601 violations excused.

From an empty build, with the layouts built, ``make gls`` took 4,824 s (80
minutes) in R20, beside the sign-off runs and the drills, with the slow
``commit_reset`` run (3,365 s) the longest; 4,591 s in R18. The runs of R17,
twelve at a time beside other work, took as long. Made again with nothing
changed, it redoes only the failed runs. It is not part of ``make ci``,
whose runs would also have to build both layouts first. A failed run with a
row ``gls-RUN-CORNER`` in ``signoff/pending`` is a listed miss: ``make
gls`` then ends as open instead of failed, and ``make signoff`` goes on.

Known misses and what is not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No run fails. One row stays in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pending
     - Reason
   * - Setup and hold violations on registers held in reset
     - tool: the kit's flip-flop model (``sg13g2_sdfrbpq``, kit 0.3.0, read
       again for release 1.3) checks D, SCD and SCE against CLK while
       RESET_B holds the register, since its ``$setuphold`` has no
       condition on RESET_B. A reset asserted while ``clk`` runs therefore
       gives violations on registers that ignore their data. The rules
       "reset low" and "reset falls", which read each run's own probe of
       every RESET_B, stand in, and every recovery, removal and width
       violation still fails.

Not run, or run only in part:

* The typical corner, and the tile alone with its own bench.
* The bench's ring inputs at their minimum delay, and its outputs at the fast
  corner in the constraints' own window. The ring run covers the first, and
  the stricter window of the harness covers the second.
* The first stage of the ``commit_ack`` synchronizer inside its window (see
  the exceptions above).
* The SRAMs' negative setup limits, which the simulator can't meet together
  with their positive holds and checks at 0 ns, a stricter check. The paths
  from the SRAMs' BIST clocks keep the model's own delay. Their enables are
  tied low.
* The shift mode's own SDF. The scan run uses the SDF written with the
  functional constraints, with the arcs that case analysis turns off written
  too.
* The scan inputs of ``u_ring.ring_commit`` and of three status registers,
  which the reset synchronizers and ``busy_out`` drive on the scan chains,
  inside their windows. A fall there gives a violation that the kit's model
  turns into an unknown although ``scan_en`` is low. The race runs place
  their assertions clear of these windows (section "Races of the resets in
  the ring"). A bench run whose ``ring_rst_n`` falls in the window of
  ``u_ring.ring_commit``, 0.11 ns wide, fails on a violation that no reset
  rule excuses.
* The metal-only drills at gate level.

Seen to fail
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Seen to fail on
   * - The flow (``make gls-fault``)
     - a copy of the slow SDF with the wire from ``tower_valid`` 11.25 ns
       long (1.5 periods): event 0 latency 34 cycles and four records
       shifted by one event in ``workload``
   * - No timing-check violation
     - ``ring`` with the timer's SDF as written, nothing excused: 39 setup
       violations, all on the first stages of the five ``ring_commit``
       synchronizers (``RING PASS`` all the same)
   * - Output windows
     - a copy with the wire into ``result_data[0]`` 3.75 ns long:
       ``result_*`` changed 7.124 ns after the netlist's edge, outside 2.157
       to 5.907 ns, while the bench passed
   * - Unknown outputs
     - a copy with the wire into ``result_valid`` 11.25 ns long: unknown at
       the first falling edge, for the harness and the bench
   * - Drive times
     - ``core_reset`` of 1.2 (2.4 ns), and ``switch`` before its drive was
       aligned (3.55 ns)
   * - Reset releases (``make gls-release-fault``)
     - ``core_pulse`` at the slow corner with every release left where the
       bench puts it: ``u_core_ring_reset.stage1`` samples the release of
       ``rst_n`` at 3422.386 ns, where the bench's model expects the edge at
       3472.386 ns
   * - The bench's reset check at gate level
     - ``core_pulse`` at the slow corner with a bound of 3.0 ns: every output
       still unknown 3.0 ns after the power-up fall
   * - Reset rules (``make gls-excuse-fault``)
     - a removal violation planted on ``u_result_out.result_valid`` 1 ns
       after its RESET_B fell in the first core reset of ``core_reset`` at
       the slow corner: not excused. The same row as a setup violation is
       excused by "reset low".
   * - Guards (``make gls-guard-fault``)
     - ``core_pulse`` at the slow corner, whose sort registers take excused
       violations, with every bit of ``u_sort.start_line`` forced high from
       the first core reset after power-up until eight cycles after its
       release: a record launched with no complete event
   * - Clock insertion (``make clock-insertion``, and
       ``clock-insertion-fault`` in every run)
     - the layouts of ``26200fa``: ``clk`` at the slow corner 2.074 ns
       against 1.973 ns, +0.101 ns; the base moved 0.15 ns early: all four
       means
   * - Reset path (``make reset-path-fault``)
     - a bound of 5.0 ns: ``readout_data[26]`` 5.048 ns, above it
   * - SDF annotation
     - a copy with one instance renamed: 102,905 of 102,906 cells matched
   * - Scan run
     - a chain table with chain 0 one flip-flop short: 498 mismatches
   * - Ring run
     - a copy that loads configuration A for B: the records of events 8 to
       11 differ, and the configuration read back. With 250 commits it failed
       on a walk of 6.72 ns, short of a whole period.
   * - Excused registers
     - a copy of the top netlist with ``u_ring.u_ack_sync.stage1`` renamed:
       no netlist instance matches
   * - Race runs
     - the layouts of release 1.4, every run at both corners. ``race_update``:
       setup violations on ``u_ring.ring_commit`` and ``u_ring.busy`` (and at
       the slow corner on the gates of tiles 1 and 3) that no reset rule
       excuses, with every outcome whole. ``race_shift``: the tiles' segments
       shifted four times and the top's five (fast), or the top five times,
       tile 0 four times and tiles 1 to 3 by no count (slow). ``race_overlap``: the top and tiles 1 and 3
       cleared with tiles 0 and 2 kept (slow), or the top cleared with every
       tile kept (fast), and setup violations on the tiles' gates at both
       corners. ``race_pulse``: the status segment kept and
       ``ring_out`` showing its first bit, 1, after the core reset, while the
       configuration segments and the shadows were right.
   * - Timer session
     - a tile SPEF cut after 15,000 of its nets: 29,532 drivers without
       parasitics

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
database, and the rules file itself. Since release 1.2 it also depends on
the executables that it runs (the timer, the layout tool and the Python
interpreter, with the binary behind a wrapper script), the GDS rule on the
Makefile that sets the SRAMs' empty cells, and the SDC rule on the tool
settings that give its timer command. The Python modules and the shared
libraries of those programs are not tracked. ``make handoff-dependencies`` takes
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
