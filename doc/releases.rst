Releases
========

1.7
---

Release 1.7 is commit ``99889ae``. ``make signoff`` ran whole on it, in a
clone of its own beside the locked limits, with an empty ``build/`` and an
empty home folder (run R26, ``runs/r26-release.rst``). Both levels gave
``SIGNOFF PASS`` at the ordinary and the release bars (tile 29 checks, top
31, the lock check among them), and both drills under their own
configurations with no goal raised. All 36 gate-level runs passed and the
three that must fail failed, the project's own checks passed, the 24
hand-off views were read back and the what-if runs reran 174 of 174
inputs. CI passed on a fresh clone of ``99889ae``, 13 of 13 in 13 minutes.
Later commits touch no design file: ``2f6ebaa`` records R26 and restates
the pending rows, ``bc8f4e1`` adds the shift run's limits to the README
(CI passed on a fresh clone of it too), and ``afe6a2c`` gives the bench
one function for a tile's ring-segment base in place of three copies,
with every run's log as before.

The release mends one RTL assertion and extends the bench's
``shift_mode`` run. Synthesis reads no assertion, so the netlists,
layouts and views of both levels are those of 1.5 and 1.6 byte for byte,
and R26 rebuilt them to R24's hashes.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

RTL change:

- ``shadow_load_only`` in ``ctp_sequencer`` (``ea1fbfc``) is off while
  ``scan_en`` is 1, and now also allows a change of the program shadow
  after an edge at which ``scan_en`` was 1. It looks back one edge, so at
  the first ``clk`` edge after ``shift`` it took the shadow's reload
  through its open clock gate at the last shift edge for a change in
  ``func``, and stopped the simulation when capture edges followed one
  shift edge with ``rst_n`` released. Edges wholly in ``func`` are judged
  as before. No other assertion of the RTL looks back over an edge.

Bench and checks:

- ``shift_mode`` (``308ca52``) shifts a configuration into the ring with
  no update, runs one ``clk`` edge in ``shift`` with ``rst_n`` high and
  then four ``clk`` edges with ``scan_en`` low and the resets released,
  once in ``func`` and once with ``test_mode`` still 1, before the return
  to ``func`` through a reset and its checks. Both captures stop on
  ``shadow_load_only`` in all four tiles on the RTL of 1.6, in Verilator
  and in the simulator, and pass on 1.7.
- ``make bench-shift-fault`` (``87f749f``) plants two wrong forms of the
  assertion, each in a copy of the RTL: that of 1.5, on in ``shift``, and
  that of 1.6, which judges the first capture edge. ``shift_mode`` must
  stop on the assertion with each, in both simulators. The change that it
  planted in 1.6, the disable clause alone, can no longer fail, since the
  mended consequent already allows a change after any shift edge.

1.6
---

Release 1.6 is commit ``b57b560``. ``make signoff`` ran whole on it, in a
clone of its own with an empty ``build/`` and an empty home folder (run
R25, ``runs/r25-release.rst``). Both levels gave ``SIGNOFF PASS`` at the
ordinary and the release bars (tile 28 checks, top 30), and both drills
under their own configurations with no goal raised. The lock check stood
not applicable in those runs, since the clone's folder lacked the locked
limits beside it, and passed for both levels when run on its own in the
same clone. All 36 gate-level runs passed and the three that must fail
failed, the project's own checks passed, the 24 hand-off views were read
back and the what-if runs reran 174 of 174 inputs. CI passed on a fresh
clone of ``b57b560``, 13 of 13 in 11 minutes. Two later commits touch no
design file: ``905f1fc`` restates the pending row of the flip-flop model
with R25's figures, and ``f669333`` gives ``shift_mode``'s two clock
stops one task of the bench, with every run's log as before.

The release turns the RTL's assertions off in ``shift``, adds a bench run
in that mode, and corrects the documents where they said something false
or too little about the design at its ports. Synthesis reads no
assertion, so the netlists, layouts and views of both levels are those of
1.5 byte for byte, and R25 rebuilt them to R24's hashes.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

RTL change:

- Every concurrent assertion of the RTL (12, in ``ctp_sequencer``,
  ``ctp_sort``, ``ctp_result_out``, ``ctp_latency_buffer``, ``ctp_accept``,
  ``ctp_readout`` and ``ctp_ring``) is disabled while ``scan_en`` is 1
  (``510ece6``). In ``shift`` every clock gate is open, since its test
  enable is ``scan_en``, and every flip-flop takes scan data, so these
  properties hold in ``func`` alone. ``shadow_load_only`` stopped the
  simulation at the first ``clk`` edge of ``shift`` with ``rst_n``
  released, because the sequencer's shadow register then loads at every
  edge. No assertion changed in ``func``.

Bench and checks:

- The top-level bench's ``shift_mode`` run shifts on ``clk`` with
  ``ring_clk`` stopped and on ``ring_clk`` with ``clk`` stopped, with the
  RTL's assertions on, once with ``rst_n`` released before ``shift`` and
  once with it released in ``shift``, and returns to ``func`` through a
  reset each time, where records, readout and a commit are checked. It
  stops on ``shadow_load_only`` on the RTL of 1.5. The sign-off bench takes
  twelve runs at most, which the functional runs fill, so ``shift_mode``
  is the sign-off's extra bench (coverage and mutants) and ``make
  bench-shift`` runs it at every landing, with ``bench-shift-fault``.
- The coverage exclusion of ``ctp_reset_sync``'s test bypass is gone: every
  run raises ``test_mode`` under both resets, so both arms were reached
  already, and coverage stays at 100%.

Documents (specification, interface, integration notes):

- The commit: when ``ctp_config`` chooses the switching event and which
  event that is, the edge at which the top's masks and ``accept_enable``
  switch, and which ``accept_enable`` an accept near it sees.
- A ring reset during a commit is decided at the edge that lowers
  ``ring_commit``, the fourth before the first edge that samples
  ``ring_out`` low, and the rows of the ring-clock table for a commit apply
  until that edge.
- ``ring_out`` is high from the edge that takes ``ring_update``, and after
  a ring reset that falls just after an update it is 0 until the commit
  starts. An update or shift at the edge that ends a commit is ignored.
- The commit's bound of 64 ``ring_clk`` cycles with an incomplete event at
  the input, and ``ring_clk`` slower than 20 MHz or stopped between
  commits.
- An accept outside the window is counted in ``window_drops``, also with
  the queue full. The words of a buffered record, the FIFO's free words,
  the port's 259 words, ``readout_last`` and the accept rate are given at
  every column count, and the readout's service time is bounded.
- The default program's order lets at most one of two equal neighbouring
  towers win; a plateau of three can give two winners.

1.5
---

Release 1.5 is commit ``af51d2c``. Every step of ``make signoff`` ran on
one build of it, from an empty ``build/`` and an empty home folder, in two
parts (run R24, ``runs/r24-release.rst``): ``make signoff`` at ``dcb4b66``
stopped at the ``halo_pass`` drill's crossings check, on an entry for the
tile segment's old clear that the ring's change had left in the drill's
configuration, and ``af51d2c`` takes that entry out and changes nothing
else; the steps after it were run at ``af51d2c`` in the same checkout.
Both levels gave ``SIGNOFF PASS`` at the ordinary and the release bars
(tile 29 checks, top 31), and both drills under their own configurations
with no goal raised. All 36 gate-level runs passed and the three that must fail
failed, the project's own checks passed, the 24 hand-off views were read
back and the what-if runs reran 174 of 174 inputs. CI passed on a fresh
clone of ``af51d2c``, 11 of 11 in 17 minutes. The tile's layout was first
built and recorded in R22 (``runs/r22-ring-resets.rst``) and the top's in
R23 (``runs/r23-clock-trunk.rst``), and R24 rebuilt them to the same
hashes. Release 1.4 stays buildable from ``61f16ef``: rebuilt from an empty
build folder beside R23, its GDS of both levels hash as in R20. Two later
commits (``c340808``, ``71da2e5``) tidy the clock tree script and tighten
``clock-insertion-fault``; both levels rebuild at them to R24's hashes.

The release times both resets at a ``ring_clk`` edge inside the ring,
gives each spare tie-high cell a net of its own so that both metal-only
drills meet their goals, and tests the surviving mutants. It is a change
after RTL freeze, so each RTL change below names the review row or the
run behind it.

One project target is missed and stands in ``signoff/pending``: the
macro's power, 84.04 mW against at most 84.0 mW (84.30 mW in 1.4). The
first layouts of 1.5 (R22) also put the mean insertion of ``clk`` at the
slow corner 0.101 ns after 1.4's, past the bound of 0.10 ns; the top's
clock trunk was cut to fewer stages (R23), and it is now +0.041 ns.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

RTL changes:

- ``ctp_ring``, ``ctp_tile_ring``, ``ctp_core``, ``ctp_reset_sync``
  (1b4d2a6, 1db36cc, b9700e8, a6c4ad7; DR32, DR33, and the race runs that
  fail on 1.4, R22). Each released reset is sampled once on ``ring_clk``,
  by ``keep`` (the ring reset, held high while a commit runs) and
  ``core_ok`` (the core reset), and every register input and clock-gate
  enable of the ring reads only these. ``keep`` drives the tiles'
  ``ring_rst_n`` pins, and the tile's clear reads nothing else. An update
  waits one edge in ``request``, and the commit starts at the next edge
  only if ``keep`` and ``core_ok`` still allow it. ``ring_commit`` and the
  busy flag keep the core reset's clear as output copies, so that the core
  sees ``ring_commit`` fall at once. ``ring_out`` is masked by both
  synchronizers' second stages, without the test bypass. The status
  segment is cleared while ``core_ok`` is low. The acknowledgment's
  synchronizer takes no reset.
- ``ctp_config`` (1b4d2a6): ``status_capture`` takes no reset, so that a
  core reset never changes the bus that ``ring_clk`` may load at that edge,
  a crossing found outside the ring by the specification's new table.

Restated outcomes (specification, sections "Commit", "Resets", "Resets on
the ring clock", "Reset assertion at the ports"), each with its reason:

- The commit starts one ``ring_clk`` edge after the update, so that the
  ring reset sampled at the update's edge can stop it. ``ring_out`` still
  rises at the update's edge.
- The first shift or update after either reset's release is taken at the
  fourth edge that samples it high, one later than in 1.4, since ``keep``
  and ``core_ok`` sample the synchronizers' output: a reset synchronizer's
  first stage must feed its second stage alone (the top's crossings check).
- A shift at the first edge that samples the ring reset low still moves
  the ring, which the next edge clears; an update at that edge starts no
  commit.
- The core reset clears the status segment, which held the last commit's
  status in 1.4, so that no stale status bit shows after an abandoned
  commit. The configuration segments keep their contents.
- ``ring_out`` is 0 within 6.8 ns of either reset's fall, outside a commit
  for the ring reset, where 1.4 cleared it at an edge.

Bench and harness checks that changed with them (the top's bench, the
power-up bench, the tile's bench, ``tb/gls/reset_groups.tsv``):

.. list-table::
   :header-rows: 1

   * - Check
     - 1.4
     - 1.5
   * - ``core_reset``: the status after a core reset
     - the last commit's status
     - every status bit 0
   * - ``ring_out`` during a core reset
     - the kept status bit
     - 0 from the fall until the release, then 0 until a shift
   * - ``ring_out`` in the cycle after an update
     - always 1
     - 1, or 0 if a reset falls in that cycle
   * - Commit start
     - at the update's edge
     - one edge later, if ``keep`` and ``core_ok`` allow it
   * - Ring reset outside a commit
     - cleared at the fall, a shift at S ignored
     - a shift at S taken, every bit cleared from S + 1
   * - Core reset during a commit
     - the commit ends at the fall, shifts taken at once
     - handshake cleared at S + 1, shifts from S + 2, status cleared from
       S + 1 to R + 2
   * - Update during a core reset
     - could start a commit that the reset abandons
     - none from S on, the first at R + 3
   * - Power-up bench
     - forces ``busy`` and ``ring_commit``
     - forces every handshake and sampling register as well
   * - Tile bench, ``ring_rst_n``
     - pulled low during a commit
     - driven as ``keep`` drives it, high through a commit
   * - Reset groups of the gate-level runs
     - ``u_ring.status`` named the stale bit; the segments don't-care
     - the segments leave the groups; ``u_config.status_capture`` joins,
       guarded by ``commit_ack``

No check was dropped or loosened. ``commit_reset``'s check of ``ring_out``
after a pulse now covers pulses in the cycle between the update and the
commit's start too.
The tile's sign-off configuration (5e24a7c) and the ``halo_pass`` drill's
(af51d2c) lose their crossing entry from ``ring_commit`` into the tile
segment's clear: the clear reads ``ring_rst_n`` alone now, the entry
matched nothing, and the crossings check failed on it.

New checks and runs:

- The top's bench gains the four cases at the cycle level in its existing
  runs: the ring reset at and after the update's edge (``ring_reset``), a
  core reset and a 20 ns pulse in a commit with ``ring_shift`` high
  (``core_reset``), both resets in a commit with the ring reset sampled low
  or high at S + 1 (``ring_reset_commit``), each ring image compared
  segment by segment. On 1.4's RTL they fail (for example ``tile 0 segment
  000...0, expected 00c001e0...``, the partial clear).
- Four gate-level race runs at each corner (``race_update``,
  ``race_shift``, ``race_overlap``, ``race_pulse``), placed from the timer's
  windows at every register and gate input that a fall reaches. All eight
  fail on 1.4's layouts: violations at the tiles' gates and at
  ``ring_commit`` for ``race_update``, segments that took different counts
  of shifts for ``race_shift``, the top and tiles 1 and 3 cleared with
  tiles 0 and 2 kept for ``race_overlap`` (R22). On 1.5 every run passes at both corners (R24, ``doc/checks.rst``).
- ``make eco-fault``: the ``frame_flag`` change with its register's reset
  taken from the ring reset port must stop, run by ``make signoff`` on the
  released layouts.
- Own check ``clock-insertion`` (71398b9): the macro's mean insertion of
  each clock at each corner, read flat, within 0.10 ns of 1.4's, with
  ``clock-insertion-fault`` failing on that base moved 0.15 ns early; both
  in ``make own-checks``. It failed on R22's layouts (``clk`` slow
  +0.101 ns) and passes on R23's.

Layout changes:

- Each spare tie-high cell drives ``spare_<group>_tiehi_0_net`` with no
  load, and the ECO stage opens a clock gate by joining ``GATE`` to it
  (5a58397, dab7db4). ``frame_flag`` gives ``cells_added`` 0 under its goal
  of 0; against a copy of the base without the nets it gives 79.
- The ECO stage repairs slew and load against 1.8 times the flow's
  extracted resistance (e2f362a): sign-off's extraction gives the top's
  nets 1.78 times the flow's resistance on the median, and an SRAM address
  net was 0.03 ns over its fast-corner slew limit.
- The top's ``clk`` trunk, from the port to the tree's first branching,
  keeps the fewest full-drive stages that leave no wire between them longer
  than 1000 um (66c36f9): the tree builder had cut it into five stages
  where 1.4's had three, and the mean insertion of ``clk`` moved from 2.074
  to 2.014 ns at the slow corner and from 0.860 to 0.829 ns at the fast
  corner (R23). The tile's trunks are kept as built.
- The ECO stage moves a slew repair's buffer on a net into SRAM inputs
  alone beside those inputs (e3827ed, 16 buffers): with the trunk cut, one
  such buffer stood 287 um from the address pins of SRAMs 3 and 4, whose
  routed wire went round SRAM 3, and sign-off's electrical check failed on
  them at 0.4046 ns against 0.38 ns (fast corner). A first rule that moved
  every buffer into any macro's inputs moved 319, timing buffers and two
  ``ring_clk`` leaves among them, and was dropped after one build,
  without a sign-off run.

Mutants: the top's bench catches 30 of 30 and 19 of 20 (29 of 30 and 17
of 20 on 1.5's RTL before the new tests). The new tests stop ``clk``
during an idle commit, make the stall's queue drop count odd, and add two
events to the edges case that the ``framing`` run sends, with a candidate
of Et 32 ranked above the zero codes of lower positions in rows 0 and 3:
Et 32 and 0 differ only in bit 5, and the pair meets at the one rank cell
of the second sort network whose inverted compare had survived. One
control mutant survives: it sends ``feed_last`` to every tile, which no
port shows (``doc/checks.rst``). The tile's bench catches 28 of 30 and 18
of 20; its four survivors change no port, as ``doc/checks.rst`` shows from
the specification. Coverage stays at 100%.

Figures against 1.4
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - Power, tile (mW)
     - 14.340
     - 14.176
   * - Power, the top's own cells (mW)
     - 26.94
     - 27.338
   * - Power, macro (mW)
     - 84.301
     - 84.043
   * - Placed cells, tile
     - 22,751
     - 22,853
   * - Placed cells, top
     - 16,617
     - 17,332
   * - The top's hold buffers
     - 332
     - 980
   * - Setup, tile and top (ns)
     - +0.696, +1.003
     - +1.123, +0.886
   * - Hold, tile and top (ns)
     - +0.051, +0.050
     - +0.067, +0.106
   * - Layout study (ns)
     - +1.003, +0.738, +0.851
     - +0.886, +0.819, +1.129
   * - Layout study, SRAM inputs (ns)
     - +1.152, +0.738, +0.851
     - +1.073, +0.819, +1.653
   * - Mean insertion, ``clk`` slow and fast (ns)
     - 1.973, 0.803
     - 2.014, 0.829
   * - Mean insertion, ``ring_clk`` slow and fast (ns)
     - 1.812, 0.739
     - 1.781, 0.728

The ring's change itself adds little: ``u_ring`` has 509 cells and draws
0.110 mW (504 and 0.107 mW in 1.4), and ``u_config`` 689 cells and 0.635
mW (596 and 0.481 mW), most of it clock tree power on its capture bank:
together 98 cells and 0.157 mW in each macro. The tile's ``u_ring`` has
766 cells (767). The rest of the top's growth is its layout's: hold repair
took 980 buffers where 1.4's took 332. The first layouts of 1.5 (R22) put
the top's tree at the tiles' clock pins at 0.68 to 0.74 ns at the slow
corner (0.58 to 0.62 ns in 1.4) and ``clk``'s mean insertion 0.101 ns
after 1.4's; with the trunk cut (R23) the pins come at 0.62 to 0.68 ns and
the mean 0.041 ns after.

Run: R22 (tile layout, records, race runs on 1.4 and on the fix), R23 (top
layout, records, study) and R24 (``make signoff``), CI on a fresh clone.

1.4
---

Release 1.4 is commit ``61f16ef``. ``make signoff`` at that commit, from
an empty ``build/`` and an empty home folder, gave ``SIGNOFF PASS`` on ``ctp_tile`` (29 checks) and
``ctp_core`` (31) at the ordinary and the release bars, and on both
metal-only drills under their own configurations (``frame_flag`` with
a goal raised, see below). All 28 gate-level runs
passed and the three runs that must fail failed, the project's own checks
passed, the 24 hand-off views were read back and the what-if runs reran
174 of 174 inputs. It ended without error in 126 minutes (run R20,
``runs/r20-release.rst``). The layouts were first built and recorded in
R19 (``runs/r19-power-recovery.rst``), and R20 rebuilt them to the same
hashes. Release 1.3 stays buildable from ``7cf87ec``: rebuilt in R19 with
an empty build folder, its GDS, netlists and SPEF of both levels hash as in
R18.

The power target of this release is missed: the macro with its four tiles
draws 84.30 mW on the bench's workload against at most 84.0 mW, 4.65 mW
less than 1.3's 88.95 mW, with each level lower than in 1.3. It stands as a
row in ``signoff/pending`` (below, "The power target").

The ``frame_flag`` drill passed in R20 with its own goal ``cells_added``
raised from 0 to 1. The drill opens its spare flip-flop's clock gate from
the group's tie-high cell, whose output is open in the base layout, and the
sign-off command counts a cell without a connected pin in the start as
added once it is connected; the frozen check of every cell and its place
passed, and no cell was placed. Raising the goal loosened the drill's
check, so after the release it is back at 0 and the drill gives
``SIGNOFF OPEN`` with a row in ``signoff/pending`` (R21). A named net on
each spare tie-high cell's output in the base layout would mend it, with a
new layout of both levels. Every other target holds as in 1.3.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

Release 1.3 met every target and spent power and cells where the design
does not need them. ``make power-classes`` (new) sums each level's
sign-off power table and placed cells by class, unit and clock, and its
figures for 1.3 (R18's tables) called for each change below. This is a
change after RTL freeze, so each RTL change names the report behind it.

RTL changes:

- ``ctp_sort``, ``ctp_accept`` (2e5450c): clock gates through
  ``ctp_clock_gate`` on the sort's record register (enable
  ``start_line[6]``), each of the eight total Et slots and each of the
  eight accept queue entries. R18's top power table: these 380 flip-flops
  ran on the free-running clock at 4.6 to 5.7 uW each, with their enables
  high in 19%, 2.4% and 1.5% of the workload's cycles. The units keep their
  enable form under ``CLOCK_GATES = 0``, which their own unit benches
  compile.
- ``ctp_accept``, ``ctp_feeder`` (c2be0f3): clock gates on the window drop,
  queue drop and framing error counts (48 flip-flops at 5.7 uW each, a
  count in under 0.1% of cycles, R18). The gated total slots and queue
  entries are held in registers of their own generate blocks: written from
  eight processes, they had become memories with eight write clocks, which
  the sign-off command's mutant prover cannot model. ``ctp_feeder`` gained
  a ``scan_en`` input for its gate's test enable.
- ``ctp_tile``, ``ctp_pe`` (33266eb): clock gates on flag G of each column
  and on the copies of the thresholds. R18's tile power table: 28 G flags
  at about 5.5 uW and 20 threshold flip-flops at 5.7 uW, enables high in
  6% of cycles. Flag F stays, its enable being high in about half the
  cycles. ``ctp_pe`` takes ``flag_g_clk`` in place of ``flag_g_load``.

The specification now lists the gated and the ungated banks with the
enable's share of cycles and why each ungated bank stays (section "Modes,
scan and clock gating"). ``u_result_out.result_data`` loads in every
traffic cycle and ``u_readout.readout_data`` reloads every cycle by
construction, so neither is gated. Each gate's test enable is ``scan_en``,
the chains still shift every flip-flop (``make scan-shift``), and the
gate-level reset groups name the new registers and gates
(``tb/gls/reset_groups.tsv``, changed for the new register names only).

Layout changes:

- Spare flip-flops off the running clock (8dfd457, 7a9a791, DR27). Each
  spare group's ``clk`` flip-flops are clocked through a clock gate of the
  group, whose ``GATE`` is held low by the first spare's ``Q`` and whose
  ``SCE`` is ``scan_en``, so the chains still shift them; the
  ``ring_clk`` spares, at 20 MHz, keep their clock. One of each group's tie
  cells is a tie-high. The ECO stage counts a spare behind a shut gate fed
  from ``clk`` as a ``clk`` spare and, taking it, opens the gate by a new
  net from the group's tie-high cell to ``GATE``, and lists it; the
  wrong-reset bad input still stops the patch. The integration notes' ECO
  procedure says what a change must connect.
- Shared tie cells at the SRAMs (0baacca, 5131b21, DR29). Each SRAM's tied
  inputs of one polarity are cut into runs of at most eight adjacent pins,
  each with one tie cell placed across from the run's middle, fixed and
  held from repair, every pin within 80 um (72.3 um measured): 108 tie
  cells where 1.3 placed 804. The first try's failure in R10 came from the
  router's repair, which gives every tied block input a tie cell of its own
  and flags a held net with more pins.
- The SRAMs' clock planned from their paths (634dc80, 5f4b029, DR28). The
  SRAM clock pins aim at the top registers' mean less 0.25 ns at the slow
  corner, each timed at its pin over the nearest candidate nets; they come
  0.11 to 0.40 ns ahead at the slow corner and 0.05 to 0.16 ns at the fast
  one, where 1.3 had them 0.09 to 0.20 ns behind. The advance is bounded by
  the SRAM input paths: the layout study's table gains their worst slack,
  +1.152, +0.738 and +0.851 ns in the three layouts (R19), where the
  buffers-at-pins layout's worst path of all is an SRAM address.
- Clock roots (634dc80, DR30). The chain from each clock pin to the first
  branching is set to full drive after the tree: the builder had sized
  ``ring_clk``'s root down to ``inv_2`` and ``inv_4`` in one layout, which
  put every ring register 0.26 ns later.
- The tile's tree is built without reading the data paths (6697844), so
  that its port registers stay at the clock's mean; the timing-driven tree
  put them 0.14 ns late at the fast corner, and 470 hold buffers took the
  tile's routed utilization to 60.2%.
- The tile's core is held at 1.3's 1146.72 x 638.82 um (a3d5366): with the
  gates its cells alone gave a core one site narrower, and 263 tile pins
  and the top's outline moved. ``make lef-compare`` reads both levels'
  abstracts as 1.3's: the same size and every pin's direction, use and
  shapes (R19).
- ECO stage: its limits repair uses no ``sg13g2_buf_1`` on the routed
  database (3835f41), it reads the slow corner's scaled extraction as the
  finish stage and sign-off do (1be14f3), and an input that timing repair
  left without its port buffer gets one again (5b1d2ef).
- Hand-off: the constraints are resolved in OpenSTA on the hand-off
  netlist (dcdb9c4), since the layout's timer credits reconvergence at an
  output's reference pin differently and the fast corner's read-back
  failed by 17 ps.

Repair margins. The top repairs setup to 0.8 ns after the tree and at
global route, and to 0.7 ns on the extracted routes, as in 1.3. With the
study's worst layout now at +0.738 ns, a trial at 0.65 and 0.6 ns gave
87.309 mW for the macro against 87.322 mW on the same intermediate layout
(R19), 0.013 mW, so the margins stay.

Clock trees and insertion (DR30). The macro's mean insertion stays
within 0.10 ns of 1.3's at each clock and corner (own check
``clock-report``, read flat), so the chip's tree needs no change:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - 1.3 least, mean, greatest (ns)
     - 1.4 least, mean, greatest (ns)
     - Mean moved (ns)
   * - ``clk``, slow
     - 1.742, 2.018, 2.316
     - 1.653, 1.973, 2.488
     - -0.045
   * - ``clk``, fast
     - 0.720, 0.813, 0.925
     - 0.683, 0.803, 0.970
     - -0.010
   * - ``ring_clk``, slow
     - 1.613, 1.819, 1.914
     - 1.579, 1.812, 1.904
     - -0.007
   * - ``ring_clk``, fast
     - 0.652, 0.725, 0.776
     - 0.648, 0.739, 0.779
     - +0.014

The spread of ``clk`` at the slow corner grew from 0.57 to 0.84 ns: the
top's registers come at 2.23 ns on the mean, the tiles' at 1.91 to 1.95
ns, and the tile's own spread grew from 0.23 to 0.44 ns with its gated
branches. Every port budget counts from the mean, and flat timing across
the tile boundary passes (+0.594 ns setup, +0.028 ns hold).

Power and cells by class
~~~~~~~~~~~~~~~~~~~~~~~~

``make power-classes`` on the sign-off power tables (the ``workload`` run at
the typical corner, ``[power]`` as in 1.3) and the routed layouts: 1.3 from
R18's tables, 1.4 from R19's, which R20 repeats. The budget is the
specification's (section "Power"). Cells are a tile's and the top's own,
fill left out; the macro's power counts four tiles.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.3 tile, cells and mW
     - 1.3 top, cells and mW
     - 1.3 macro, mW
     - Budget, mW
     - 1.4 tile, cells and mW
     - 1.4 top, cells and mW
     - 1.4 macro, mW
   * - Flip-flops, free-running clock
     - 330, 2.252
     - 1,541, 9.909
     - 18.916
     - 15.40
     - 282, 1.991
     - 1,113, 7.688
     - 15.652
   * - Flip-flops, gated clock
     - 3,700, 5.594
     - 970, 1.031
     - 23.406
     - 24.38
     - 3,748, 5.652
     - 1,398, 1.807
     - 24.416
   * - Clock gates
     - 43, 0.154
     - 10, 0.028
     - 0.645
     - 0.85
     - 51, 0.177
     - 30, 0.075
     - 0.783
   * - Clock trees
     - 760, 3.328
     - 538, 4.727
     - 18.040
     - 16.86
     - 798, 3.174
     - 617, 4.470
     - 17.168
   * - SRAMs
     - 0, 0
     - 6, 8.278
     - 8.278
     - 8.28
     - 0, 0
     - 6, 8.283
     - 8.283
   * - Logic
     - 13,494, 2.012
     - 8,510, 1.734
     - 9.783
     - 9.78
     - 13,429, 2.023
     - 7,770, 1.707
     - 9.798
   * - Repair buffers and remapped gates
     - 2,416, 1.183
     - 3,131, 2.552
     - 7.282
     - 7.04
     - 2,270, 1.146
     - 2,730, 2.401
     - 6.983
   * - Hold buffers
     - 165, 0.015
     - 507, 0.114
     - 0.173
     - 0.10
     - 202, 0.012
     - 332, 0.076
     - 0.124
   * - Port buffers
     - 328, 0.077
     - 326, 0.248
     - 0.555
     - 0.56
     - 328, 0.092
     - 328, 0.243
     - 0.613
   * - Spare flip-flops
     - 68, 0.347
     - 98, 0.476
     - 1.865
     - 0.20
     - 69, 0.015
     - 103, 0.035
     - 0.095
   * - Other spare cells (1.4: with their clock gates)
     - 464, 0
     - 1,014, 0
     - 0
     - 0
     - 522, 0.057
     - 1,106, 0.156
     - 0.386
   * - Tie cells at the SRAM pins
     - 0, 0
     - 804, 0
     - 0
     - 0
     - 0, 0
     - 108, 0
     - 0
   * - Other tie cells, scan enable tree, diodes
     - 1,043, 0
     - 978, 0
     - 0
     - 0
     - 1,052, 0
     - 982, 0
     - 0
   * - Total, fill left out
     - 22,811, 14.962
     - 18,433, 29.096
     - 88.945
     - 83.45
     - 22,751, 14.340
     - 16,623, 26.941
     - 84.301

Placed cells over all levels, without fill, SRAMs and the tiles' instances,
fall from 109,671 to 107,621 (4 x 22,751 + 16,617), and the tie cells at the
SRAM pins from 804 to 108. Against the budget the macro is 0.85 mW over:
the free-running flip-flops by 0.25 mW (the budget took 5.7 uW for each
flip-flop moved behind a gate, and the 476 moved drew 5.2 to 5.4 uW on the
free-running clock), the clock trees by
0.31 mW (the tile's tree, see below), and the spares by 0.28 mW, since each
spare clock gate's clock pin and the leaf that drives it draw about 2 uW,
which the budget did not count. The repair and hold buffers came in under
budget. The top's hold buffers fell from 507 to 332: the SRAM clock's
advance, bounded by the SRAM input paths, is 0.05 to 0.16 ns at the fast
corner, less than the SRAMs' hold time of up to 0.36 ns there, so chains
into the write data stay (the worst hold at the top is into
``u_latency_buffer.g_sram[3]``'s write data, +0.050 ns).

The clock trees at each level, before and after (clock report and
``make power-classes``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Tile ``clk`` insertion, slow: least, mean, greatest (ns)
     - 1.247, 1.377, 1.477
     - 1.160, 1.417, 1.596
   * - Tile ``clk`` insertion, fast (ns)
     - 0.490, 0.538, 0.579
     - 0.464, 0.549, 0.609
   * - Tile tree cells and power (both clocks)
     - 760, 3.328 mW
     - 798, 3.174 mW
   * - Top ``clk`` insertion at its own registers, slow (ns)
     - 1.835, 2.119, 2.316
     - 2.141, 2.232, 2.488
   * - Top ``clk`` at the tiles' clock pins, slow (ns)
     - 0.579 to 0.805
     - 0.587 to 0.626
   * - Top tree cells and power (both clocks)
     - 538, 4.727 mW
     - 617, 4.470 mW

The power target
~~~~~~~~~~~~~~~~

The target of at most 84.0 mW is missed by 0.30 mW. The tile's clock tree
(3.17 mW a tile, 4 times over) is what limits it, since the
recoveries that the plan named (the top's gates, the spares, the hold
buffers) are in. Three attempts at the tile's tree, each on the full
layout:

- Built against the data paths (the tree builder's default): 82.44 mW for
  the macro (tile 13.90 mW), but the feed port registers came 0.14 ns late
  at the fast corner, 470 hold buffers went into ``beat_data``, and the
  routed cells filled 60.2% of the tile's core, outside the specification's
  58% with its two points. A skew bound of 0.1 ns gave 60.1%.
- Built without the data paths: 84.30 mW, every other target met. This
  ships.
- Without the data paths and with ``sg13g2_buf_4`` as the cluster buffer:
  about 83.6 mW (tile 14.17 mW), but the mean insertion at the slow corner
  moved by +0.114 ns for ``clk`` and -0.133 ns for ``ring_clk``, outside the
  0.10 ns that the chip's tree relies on (DR30).

Run: R19 (layouts, records, study, classes) and R20 (``make signoff``), CI
on a fresh clone. Not run: the typical corner at gate level, the tile alone
and the drills at gate level.


1.3
---

Release 1.3 is commit ``7cf87ec``. ``make signoff`` at that commit, from an
empty ``build/`` and an empty home folder, gave ``SIGNOFF PASS`` on
``ctp_tile`` and on ``ctp_core`` at the ordinary bars and again at the
release bars, and on each metal-only drill under its own configuration. All
28 gate-level runs passed, the three runs that must fail failed, the
project's own checks passed, the hand-off views were built and read back,
and the what-if runs showed every read-back depending on every file it
reads. It ended without error in 120 minutes (run R18,
``runs/r18-release.rst``). The design is signed off in full, with one
'tool:' row for the PDK's flip-flop model. Both levels were rebuilt byte
for byte as in 1.2: the GDS, the netlists and the SPEF of the three corners
of both levels hash as in R16. CI passed on a fresh clone of the same
commit. Release 1.2 stays buildable from ``112b7dd``, rebuilt to the same
hashes. The commits after ``7cf87ec`` change documents, run records and the
usage text of the reset rules' script, and tidy three gate-level files
(``scripts/gls/prepare.py``, ``mk/gls.mk``, ``scripts/reset_path.tcl``) whose
outputs, recipes and reports came out the same as in R18.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

The RTL, the constraints and the layouts are those of 1.2. The release
answers the one thing that 1.2 left open: the bench's ``core_reset`` failed
at gate level at both corners, because no document stated how soon the
outputs follow the fall of ``rst_n``, nothing timed that path, the bench
drove two ports off their drive time in the reset's cycle, and the kit's
flip-flop model reports violations on registers that the reset holds.

- The specification states each output from the fall of either reset at
  the port (section "Reset assertion at the ports"): ``result_*`` and
  ``readout_*`` are 0 within 6.8 ns at every corner, the slow corner's
  figure of 6.128 ns with a margin of 0.6 ns; ``ring_out`` takes the ring
  reset only at ``ring_clk`` edges; a pulse must be 1.0 ns wide; a transfer
  offered before the clear reaches its port is emptied with every count it
  touched. The interface document lists the registers and memories without
  a reset with their guards, and the integration notes what the chip's
  reset controller must provide (DR22, DR25).
- The own check ``reset-path`` times the path through the registers' clear
  with the timer's clear arcs open in a session of its own, fails above the
  bound, and gives the latest arrival at every register without a reset,
  clock gate and SRAM. The constraints are unchanged (DR26).
- ``make gls`` runs all twelve runs of the bench at both corners. The
  netlist starts at time 0 with both resets asserted. Each run probes every
  reset pin, and ``scripts/gls/excuse.py`` excuses a violation only by the
  rules of the checks document; every recovery, removal and width violation
  fails (DR23, DR24). Releases are placed at the synchronizers, where the
  harness checks them (DR22). Three runs must fail: a planted removal
  violation, a guard forced high and releases left unplaced.
- ``make signoff`` runs the gate-level runs beside the sign-off command
  instead of after it.

Bench changes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - ``core_reset`` offers the first transfer of the reset's cycle at the
       drive time and lowers ``rst_n`` 0.9 ns later
     - the gate-level run failed the drive check (2.4 ns into the cycle),
       R16; the cycle still offers the transfer, which is still ignored
   * - ``switch`` waits one tick after each ring load before it drives the
       tower port
     - the gate-level run at both corners failed the drive check (3.55 ns
       into the cycle, at a ``ring_clk`` edge), R17
   * - At gate level (``CTP_GATE_LEVEL``) a release of either reset waits
       for the time that the harness gives
     - ``core_pulse`` and ``commit_reset`` release at every phase of
       ``clk``; without the wait the netlist samples some releases an edge
       later than the model (``make gls-release-fault``), DR22
   * - At gate level the check that ``result_valid`` and ``readout_valid``
       are low in the reset counts from the netlist's fall plus the bound,
       and every ``result_*`` and ``readout_*`` output must be 0 at the bound
     - the check at the first falling edge of ``clk`` failed ``core_reset``
       at both corners in R16, where the clear takes up to 6.128 ns; the
       zero-delay runs keep that check

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Bound from the fall of ``rst_n`` to the cleared outputs
     - none stated
     - 6.8 ns at every corner
   * - The timed path, slow and fast corner
     - not timed (about 4 ns seen in simulation)
     - 6.128 ns and 2.404 ns (``result_data[38]``)
   * - Gate-level runs passed
     - 12 of 14 (5 of the bench's 12 runs run)
     - 28 of 28 (all 12 of the bench's runs)
   * - Violations excused, by rule (reset low, reset falls, unreset window)
     - none; 12 synchronizer registers left unchecked
     - 2,440, 53 and 1,108 over the 24 bench runs; the same 12 registers
       left unchecked
   * - Mutants of the top-level bench, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Mutants of the tile's bench
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - ``make gls``
     - 2,479 s, after the sign-off runs
     - 4,591 s, beside the sign-off runs

Run: ``make signoff`` (R18), CI on a fresh clone, and the top-level bench's
front checks after its changes (R17). Not run: the typical corner at gate
level, the tile alone and the drills at gate level, and the three races in
the ring that the integration notes list, which no bench run drives.

1.2
---

Release 1.2 is commit ``112b7dd``. ``make signoff`` at that commit, from
an empty ``build/`` and an empty home folder, gave ``SIGNOFF PASS`` on
``ctp_tile`` and then on ``ctp_core`` at the ordinary bars and again at the
release bars, and on each metal-only drill under its own configuration. The
project's own checks passed, the hand-off views were built and read back,
and the what-if runs showed every read-back depending on every file it
reads (run R16, ``runs/r16-release.rst``). Of the fourteen gate-level runs
twelve passed, and the bench's ``core_reset`` failed at both corners, a
listed miss. CI passed on a fresh clone of the same commit. Release 1.1
stays buildable from ``abf5ccf``.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

The RTL and the bench are those of 1.1. The changes answer what chip
integration needs after tape-out and for its own routing.

- Spare cells in both levels, so that a fix after the masks are made needs
  new metal masks only. Placement puts groups on a 50 um grid of candidate
  places until every row and port lies within 150 um of a group's centre:
  29 groups in the tile, each with two inverters, NAND2, NOR2 and ``clk``
  flip-flops and one a22oi, o21ai, mux2, xnor2, buf_4 and antenna diode,
  and 78 at the top with one cell of each kind. Groups near ``ring_clk``
  registers add a ``ring_clk`` flip-flop. Spare flip-flops are clocked,
  reset and on the scan chains; spare gates have their inputs tied low by
  their own tie cells and their outputs open, fixed and kept from repair
  (the specification's section on spare cells, DR17).
- A stage that maps a change onto the spare cells in metal alone
  (``make eco-metal``, ``make eco-signoff``, ``eco/``), with two drills that
  were signed off and do not ship (DR20).
- A diode beside every input of the top, placed in the ECO stage, so that
  the chip may route any length of metal to an input. The LEF read-back
  fails on an input of the top without diffusion area.
- Gate-level simulation of the routed netlists with the timer's delays at
  the slow and the fast corner (``make gls``), with ports timed from the
  clocks' mean arrival at the registers as the constraints count them
  (DR19, DR21).
- The tile's equivalence job in CI lets off the spare flip-flops by name and
  fails on any other register that nothing reads (DR18).
- The hand-off carries a spare list for each level, and every read-back
  depends on the executables that it runs, the SRAMs' empty-cell list and
  the timer command by content.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - At sign-off unless named
     - 1.1
     - 1.2
   * - Tile setup, ``func``, slow corner; hold, fast corner
     - +0.836 ns, +0.080 ns
     - +1.169 ns, +0.069 ns
   * - Top setup, ``func``, slow corner; hold, fast corner
     - +0.708 ns, +0.083 ns
     - +0.713 ns, +0.094 ns
   * - The top's sort loop (study table, layout kept)
     - +1.561 ns
     - +1.274 ns
   * - Worst setup of the three study layouts
     - +0.708, +0.811, +0.708 ns
     - +0.713, +0.628, +0.847 ns
   * - Flat timing, ``func``, setup (slow) and hold (fast)
     - +0.585 ns, +0.085 ns
     - +0.704 ns, +0.080 ns
   * - Placed cells, tile and top
     - 22,170 and 17,157
     - 22,811 and 18,427
   * - The same without the spare cells and their tie cells
     - 22,170 and 17,157
     - 22,279 and 17,315
   * - Utilization, tile and top, with the spares
     - 58.3%, 18.4%
     - 59.9%, 19.4%
   * - Utilization without the spares
     - 58.3%, 18.4%
     - 58.8%, 18.5%
   * - Power on the workload, tile and top
     - 13.81 mW, 83.23 mW
     - 14.96 mW, 88.95 mW
   * - Top inputs with diffusion area
     - 22 of 262
     - 262 of 262
   * - Chip metal an input takes before the PDK's ratio (pin tables)
     - 6.5 to 127 um2 without a diode, 33 for most; "any" for 22
     - "any" for every input
   * - IR drop of both levels, ``VDD`` and ``VSS``
     - 0.097%, 0.093%
     - 0.115%, 0.125%
   * - Gate-level runs with the layout's delays
     - not run
     - 12 of 14 pass at the slow and the fast corner; ``core_reset`` fails
       at both

The tile's setup rose because its cells were placed anew around the spare
groups. The top's worst path moved from the feeder's partial sums to an SRAM
read, which the ECO stage repairs up to its margin of 0.7 ns after the input
diodes.

What is open, and why
~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` holds three rows of the project's own, and no row of
the sign-off command:

- ``gls-core_reset-slow`` and ``gls-core_reset-fast``: the locked bench
  wants ``result_valid`` and ``readout_valid`` low 1.35 ns after it asserts
  ``rst_n``, where the routed top takes about 4 ns, a path that no
  constraint bounds; in that cycle it drives the tower and accept inputs off
  its drive time, which the harness fails; and the reset's assertion gives
  setup violations on registers close to a ``clk`` edge, four of them
  without a reset. The bench is locked, so the run stays in as a miss.
- ``gls-reset-checks``, a 'tool:' row: the PDK's flip-flop model checks D
  against CLK while RESET_B holds the register, so some violations of the
  run above fall on registers that ignore D. A probe of RESET_B at each
  reported edge, run by hand, stands in.

These limits stand, besides those of 1.1:

- The top's 78 groups hold one cell of a kind, since its reach rule needs
  4.7% of its cells as spares; a change with many gates of one kind spreads
  over several groups (the top drill's 15 mux2 cells took 15 groups).
- The ECO stage finds a change's pins by random simulation of 4,096 states,
  does not size or buffer the new logic for slack, and refuses a change of
  an output port, a clock, a removed register or a pin that becomes
  constant.
- Other gate-level runs not made: the bench's other seven runs, the typical
  corner, and the tile alone with its own bench.

What was run, and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run: every check of the sign-off command on both levels at the ordinary and
the release bars, and on both drills; the project's own checks, with the
spare reach; the gate-level runs at two corners; the read-back of every
hand-off view and the what-if runs of the read-back rules; the layout
study's three layouts through sign-off's slack check (R14); and checks seen
failing on a bad input: the spare reach without one group, the
equivalence job with an unread register, the LEF read-back on the top LEF
of 1.1, the spare list read-back on a moved and a missing cell, and a
gate-level run with one wire raised past the period.

Not run: the project's own checks on the drills' layouts (their scan flush,
flat timing and reach), the typical corner at gate level, and, as in 1.1,
timing with the chip's clock tree and drivers, IR drop and electromigration
from the chip's bumps, crosstalk, and metal fill and density.

1.1
---

Release 1.1 is commit ``abf5ccf``, the first change to the released
block. ``make signoff`` at that commit, from an empty ``build/`` and an
empty home folder, gave ``SIGNOFF PASS`` on ``ctp_tile`` and then on
``ctp_core`` at the ordinary bars and again at the release bars, the
project's own checks passed, the hand-off views were built and read back,
and the what-if runs showed every read-back depending on every file it
reads (run R13, ``runs/r13-release.rst``). ``make layout-study`` at the same
commit timed the three layouts of the top. CI passed on a fresh clone of
the same commit. Release 1.0 stays buildable from ``dd5a85e``: built there
from an empty build folder, both levels' GDS and DEF equal those of R11
byte for byte.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- The sort's running top list is merged with each beat by rank, one level
  of compares and a one-hot select a lane, instead of four compare-exchange
  stages in series, and the key compare is a tree instead of a chain. This
  is an RTL change after the freeze at ``325fb21``. Its reason is the 1.0
  sign-off setup report, whose worst path was the top-list update (+0.612
  ns, 33 cells, 6.2 ns from clock to D), and the R10 record, which saw that
  path swing from +0.53 to -0.05 ns with changes that never touched the
  sort. Latency, ports and records are unchanged. The change was reviewed
  as the specification asks (DR16).
- The top repairs setup to 0.8 ns and, on the extracted routes, to 0.7 ns,
  instead of 0.05 ns, so that its slack no longer rests on where placement
  puts the deep paths.
- The ECO stage places a diode beside each input whose metal inside the
  level, as the routed abstract gives it, is over the PDK's antenna ratio
  without diffusion area. The LEF read-back fails on such an input.
- Every hand-off read-back depends on the content of all it reads, and
  ``make handoff-dependencies`` shows it. The read-back that seemed skipped
  in R10 had run earlier under ``make flat-timing``.
- The pin tables give each input's antenna allowance for the chip.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Top, at sign-off unless named
     - 1.0
     - 1.1
   * - Worst setup, ``func``, slow corner
     - +0.612 ns, the top-list loop
     - +0.708 ns, the feeder's partial sums
   * - The top-list loop's worst path
     - +0.612 ns, 33 cells, 6.22 ns from clock to D
     - +1.561 ns, 19 cells, 5.33 ns
   * - Worst setup of the three study layouts (kept, input buffers at the
       pins, diodes at the inputs before placement)
     - +0.612, +0.158, +0.560 ns
     - +0.708, +0.811, +0.708 ns
   * - Worst hold, fast corner
     - +0.094 ns
     - +0.083 ns
   * - Inputs over the PDK's antenna ratio without diffusion area
     - 18, up to 695 times the gate area
     - none; 22 inputs with a diode, the rest at most 169
   * - Flat timing, ``func``, setup (slow) and hold (fast)
     - +0.532 ns, +0.085 ns
     - +0.585 ns, +0.085 ns
   * - Synthesized and placed cells
     - 11,464 and 16,365
     - 11,982 and 17,157
   * - Cell area
     - 287,850 um2
     - 294,092 um2
   * - Power on the workload
     - 83.45 mW
     - 83.23 mW
   * - IR drop of both levels, ``VDD`` and ``VSS``
     - 0.104%, 0.098%
     - 0.097%, 0.093%

The tile is unchanged, byte for byte in its layout: setup +0.836 ns, hold
+0.080 ns, 22,170 placed cells, 13.8 mW. The 1.0 figures of the study are
from its RTL and flow rebuilt with the study's variants (R12).

What is open, and why
~~~~~~~~~~~~~~~~~~~~~

Nothing is pending. These limits stand:

- Four of the tile's 30 drawn mutants survive its bench, within the bar of
  26, as in 1.0.
- The placed cells come to 105,837 against the statement's "about
  84,000". The logic is 82,097 cells.
- The IR drop of each level is computed with its supply fed over all of
  its power pins, and not from the chip's bumps.
- The router's own antenna check reads no gate area from the tile's pins,
  so the top's flow takes the nets to repair from OpenROAD's check.
- The padding group of the key compare is seen by no bench (DR16).
- Inputs without diffusion area leave the chip 6.5 um2 (``accept_valid``)
  to 127 um2 of metal before the PDK's ratio, 33 um2 for most, as the pin
  tables give it.

The 1.0 entry's list of open items left out two limits that the README and
the integration notes of 1.0 did carry: seventeen inputs of the top whose
metal inside the macro was over the PDK's antenna ratio, so that the chip
had to place a diode on each, and the sensitivity of the top-list loop's
slack to the top's placement. Both are closed in 1.1.

What was run, and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run: every check of the sign-off command on both levels, at the ordinary
and the release bars; the project's own checks; the read-back of every
hand-off view, with the new antenna check of the LEF; the what-if runs of
the read-back rules; the layout study's three layouts through sign-off's
slack check; the review of the sort change with its scratch comparisons
(outside the project).

Not run: the other sign-off checks on the study's two other layouts, which
do not ship; a decided sequential equivalence of the old and new sort (it
ended undecided, and the bench, the unit bench and the review's
comparisons stand in); and, as in 1.0, timing with the chip's clock tree
and drivers, IR drop and electromigration from the chip's bumps, crosstalk,
metal fill and density, and gate-level simulation with timing annotation.

1.0
---

Release 1.0 is commit ``dd5a85e``. ``make signoff`` at that commit, from an
empty ``build/`` and an empty home folder, built both levels from the RTL
to GDS and gave ``SIGNOFF PASS`` on ``ctp_tile`` and then on ``ctp_core``,
at the ordinary bars and again at the release bars (``--release``). The
project's own checks passed on the same layouts, and the hand-off views
were built and read back (run R11, ``runs/r11-release.rst``). CI passed on
a fresh clone of the same commit.

What is signed off
~~~~~~~~~~~~~~~~~~

``ctp_core`` at 133.3 MHz with ``ring_clk`` at 20 MHz, in IHP SG13G2, as a
hard macro of 3162.72 x 1572.48 um with four placed copies of ``ctp_tile``
and six SRAMs. Both levels meet every locked limit, the outline goals
among them, in the ``func`` and ``shift`` modes at the slow, typical and
fast corners, and their GDS is clean in the PDK's DRC and LVS decks with
no waiver. The tile is signed off with its own bench, the top with the
top-level bench. The views that chip integration takes are listed, with
their checksums, in ``build/handoff/MANIFEST.txt`` after ``make
handoff``, and described in :doc:`integration`.

What is open, and why
~~~~~~~~~~~~~~~~~~~~~

Nothing is pending. These limits stand:

- Four of the tile's 30 drawn mutants survive its bench, within the bar of
  26. None of them changes the tile's ports, and each was missed by three
  tests aimed at it (R10).
- The placed cells come to 105,045 against the statement's "about
  84,000". The logic is 81,847 cells, and the rest is fanout trees under
  the kit's limit of 8, clock trees, one tie cell for each tied SRAM input
  and hold buffers into the SRAMs (R10).
- The IR drop of each level is computed with its supply fed over all of
  its power pins, and not from the chip's bumps, which are not known here.
- The router's own antenna check reads no gate area from the tile's pins.
  The top's flow takes the nets to repair from OpenROAD's check, which
  reads them, and sign-off judges the result.

What was run, and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run: every check of the sign-off command on both levels, twice (ordinary
and release bars), the bench on the RTL and on both netlists, mutants and
coverage, equivalence and the RTL check of both netlists, crossings,
timing with extracted parasitics at three corners in both modes, power and
static IR drop on the workload, DRC and LVS; the project's own checks
(flat timing across the hierarchy at both corners and in both modes, the
scan flush of all 21 chains, the four-state reset simulation, the summed IR
drop, the clock report, the floorplan and scan targets of the routed
layouts); the read-back of every hand-off view.

Not run: static timing with the chip's own clock tree and port drivers,
IR drop and electromigration from the chip's bumps, timing with
crosstalk, metal fill and its density check (sign-off notes that density
was not checked), and gate-level simulation with timing annotation. The
SRAMs' Liberty has slow, typical and fast views, so no figure rests on a
typical-only model.
