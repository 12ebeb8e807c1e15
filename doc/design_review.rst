Design review
=============

The plan was reviewed before any design work against the statement of work
alone. Each finding below came with a concrete failing case, and the plan
was corrected before the specification was written. The last column names
the test or run that now covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - An element with EM 50 and HAD 0 below a halo tower with EM 30 and
       HAD 30 was taken as a local maximum, because a halo position passed
       only one of its two energies.
     - high
     - The tile forms each halo tower's Et (EM + HAD) in the load cycle and
       a halo position holds and passes that 10-bit value. The default
       program fits in 10 of the 16 steps.
     - Model self-test of the default program against the direct
       computation, and the review's own case. Bench run ``+test=framing``
       with the ``halo`` case: energy in one halo tower at a time, EM and
       HAD both nonzero.
   * - DR2
     - At full rate the four tiles are at different steps of four events
       when one apply pulse arrives, so three events run partly on each
       program and the tiles switch at different events.
     - high
     - A switching event ``N`` is chosen. ``cfg_apply`` accompanies beat 0 of
       each tile's first event numbered ``N`` or later, and the tile copies
       its segment only at that event's load. The top's masks switch with
       beat 0 of ``N``.
     - Bench runs ``+test=commit`` and ``+test=switch``: commits at full
       rate, in spread traffic and in bursts, and once with each tile busy
       when ``N`` is chosen, every record compared against the old
       configuration before ``N`` and the new one from ``N``. Assertion in
       ``ctp_sequencer`` that the program shadow changes only at a load or
       an apply without an event.
   * - DR3
     - Eight-bit accept numbers could not tell an unwritten or overwritten
       event from a valid one, and accepts at every event overran the FIFO.
     - high
     - Event numbers and ``accept_event`` are 12 bits. The window (written,
       fewer than 256 later records) is checked at arrival and at the read.
       Accepts outside it, or finding the queue full, are dropped and
       counted. The sustainable rate of four accepts in five events is
       specified.
     - Bench run ``+test=accept``: accepts before the write, 300 events old,
       at every event for 5,000 cycles, and a readout stall of 1,200 cycles,
       every readout record checked by event number and the drop counters
       read through the ring.
   * - DR4
     - With a fixed 5-bit position and truncating division, 7 columns lost
       record bits and 10 columns gave two towers one position and
       overflowed the total Et.
     - high if the column count moves
     - Position, total Et, record, beat and SRAM widths follow the rules of
       the size table, and the record is padded to a multiple of 32 bits.
     - Elaboration of ``ctp_core`` at 6 to 10 columns
       (``make elaborate-columns``). Model self-test at 10 columns with
       equal Et at positions 1 and 33.
   * - DR5
     - Towers of 60 and 100 next to each other give a region total of 160,
       which no sum of cluster codes reproduces.
     - medium
     - The feeder sums the masked tower Et of the region as the beats
       arrive, and the sort network attaches it to the record.
     - Bench run ``+test=framing`` with the ``outside`` case, and the model
       self-test of the review's case.
   * - DR6
     - A commit with no traffic never completed, and shifts during a commit
       were dropped without a sign.
     - medium
     - An idle tile switches at once. ``ring_out`` is high while a commit is
       pending, and the commit ends within 64 ``ring_clk`` cycles.
     - Bench run ``+test=idle_commit`` under a watchdog, and the shifts
       right after a commit in ``+test=commit``.
   * - DR7
     - A ring reset just before the apply left the tiles on different or
       corrupted configurations.
     - medium
     - Ring data and the handshake take the ring reset only while no
       commit is pending. The handshake is reset by the core reset.
     - Bench run ``+test=ring_reset_commit``, with the ring reset asserted
       at several points around the apply, and ``+test=ring_reset`` for the
       ring reset alone in mid-traffic.
   * - DR8
     - The planned storage needed 74 to 78% utilization in the planned
       tile outline.
     - medium
     - The separate working copy of the towers was removed. The tile size
       follows from the trial synthesis at 58% utilization.
     - Trial synthesis at 6 to 10 columns (run R01), which moved the tile
       to 7 columns, and the floorplan check of tile utilization in CI and
       on the routed tile (58.4%, run R04).
   * - DR9
     - Found while the plan was turned into the specification. With back
       to back events a tile loads its next event 16 cycles after the
       current one, but the load and 16 steps take 17 cycles, and the codes
       of the current event are formed one cycle after the next load.
     - high
     - The next load overlaps step 16 and writes only ``R0``, ``R1`` and the
       halo ``ET``. Codes are formed from ``R2``, ``R3``, ``F`` and ``G``,
       which the load leaves alone, with a copy of the thresholds taken for
       each event, so that a configuration switch at the next load cannot
       reach the codes of the current event.
     - Bench run ``+test=workload`` at one event every four cycles (each
       tile loads every 16 cycles), and ``+test=commit`` with thresholds
       that differ between the two configurations.
   * - DR10
     - Second reading of the plan. An accept waits in the queue through a
       readout stall of about 4,150 events. Its 12-bit age has wrapped to
       54 when five words are free again, so a check at the read alone
       passes it and reads out the record of a later event with the same
       tag.
     - high
     - The design already checks the head of the queue in every cycle, also
       while the readout stalls, and drops it once its window ends. Every
       other entry reaches the head within about 256 records, so no age is
       judged after the numbers wrap. The specification now says so.
     - Unit bench of ``ctp_accept``: an accept that waits through 4,106
       records is dropped during the stall and never read, and one that
       waits through 255 is read. Bench run ``+test=stall``.
   * - DR11
     - Second reading of the plan. At power-up ``ring_commit`` settles at 1
       and the ring holds random bits. With a ring reset that clears the
       ring only while no commit is pending, the core would copy the random
       configuration as soon as the core reset ends.
     - high
     - The design already resets ``ring_commit`` and the handshake on
       ``ring_clk`` with the core reset (through its own synchronizer), so
       with both resets asserted the ring reset clears every ring bit. The
       specification now states the power-up sequence.
     - RTL bench that forces ``ring_commit`` and the ring bits at time 0
       (``tb/power_up``), and the four-state reset check.
   * - DR12
     - Second reading of the plan. Step 1 of an event is fetched in its
       load cycle, so a tile that copies the new program into its shadow
       store at that load would run step 1 of the old program and steps 2
       to 16 of the new one.
     - high
     - The design already takes the step-1 word from the ring segment when
       the tile switches at that load. The specification now says so.
     - Bench run ``+test=switch`` with configuration D, whose step 1 differs
       from that of the other three. The model shows that a mixed step 1
       changes more than half of the switch case's records.
   * - DR13
     - Second reading of the plan. At full rate the next load writes ``R0``
       and ``R1`` in the cycle of step 16, so a program that keeps a result
       there, or writes them at step 16, would be right in a sequential
       model and wrong at full rate.
     - medium
     - Covered by DR9, with the rules now complete in the specification:
       the load takes precedence over a step-16 write, codes come only from
       ``R2``, ``R3``, ``F`` and ``G``, and a program must write what it
       reads. The model checks every program of the test cases against
       these rules.
     - Model self-tests of the program rules, and bench run
       ``+test=switch`` with configuration D, whose step 16 writes ``R0`` or
       ``R1`` at full rate.
   * - DR14
     - Second reading of the plan. A core reset of 25 ns just after a
       commit has finished clears the acknowledgment while ``ring_commit``
       is still high. The core would take the old ``ring_commit`` for a new
       commit, and the tiles would end up with different configurations.
     - high
     - The design already abandons the commit on the ring side at once,
       since ``ring_commit`` takes the core reset asynchronously. The core
       never sees a ``ring_commit`` from before its reset.
     - Bench run ``+test=commit_reset``: short core resets swept across the
       end of a commit under traffic, every record afterwards checked
       against the default configuration.
   * - DR15
     - Second reading of the plan. After a dropped accept, the reader
       can't tell which event a readout record belongs to, because the
       record carries only the 2-bit tag.
     - medium
     - Fixed. The latency buffer stores each record with its 12-bit event
       number in the top bits of the last word (bits 159:148, zero on
       ``result_data``), so the readout record names its event. The record
       still takes five words, and the readout rate is unchanged.
     - Every bench run with accepts matches each readout record to its
       accept by that number.
   * - DR16
     - Review of the merge by rank (release 1.1). The key compare is a tree
       of bit groups whose padding group below the key reads as not
       greater. Made to read as greater, the compare becomes "at least"
       and differs only for two identical keys, which no event holds
       (positions are unique within an event), so every bench passes with
       it.
     - low
     - None needed, since the difference cannot be observed in operation.
       It is listed as a blind spot of the benches.
     - No project test. The review compared the compare exhaustively with
       the specification's order over all 2^30 key pairs (0 mismatches, and
       32,768 with the padding flipped) outside the project.

   * - DR17
     - Review of the release 1.2 plan. A spare flip-flop with a tied or
       open clock has no clock port to trace, and the chain stitching
       stops on it. Clocked but kept from repair, it blocks the stitching
       and the tie rebuild, and the tree builder stops on it. Left off the
       chains, a register that a change takes from it is unscanned.
     - high
     - Spare flip-flops take their domain's clock and released reset, sit
       on a chain and are not kept from repair. Spare gates, diodes and
       their tie cells come after the stitching and the tie rebuild, fixed
       and kept from repair.
     - The 1.2 layouts of both levels, the floorplan check's chain counts
       and the scan flush, which count the spare flip-flops (R14).
   * - DR18
     - Review of the release 1.2 plan. The tile's equivalence proof in CI
       refuses unread registers, and every spare flip-flop is one, so CI
       fails from the first commit with spares.
     - high
     - The job gives the spare flip-flops a rule of their own. As the
       proof is configured (registers free, replace mode) it passed the
       tile with spares, and it also passed a planted register that nothing
       reads, so it does not judge unread registers at all. The job
       therefore lists every register that nothing reads in the functional
       mode before the proof, lets off the spare flip-flops by name and
       fails on any other.
     - CI's ``equivalence-tile`` on the tile with spares, and
       ``equivalence-tile-fault``, which plants an unread register that is
       no spare and must fail.
   * - DR19
     - Review of the release 1.2 plan. Port budgets count from the mean
       clock arrival at the registers, 2.16 ns after the port edge at the
       slow corner and 0.86 ns at the fast one. Driven from the port edge,
       fast-corner inputs reach their registers before the clock and are
       taken a cycle early, and slow-corner outputs are sampled 2.16 ns
       before the time that the budget guarantees.
     - high
     - The gate-level harness drives and samples every port at each
       corner's measured arrival plus the constraints' delays, and releases
       reset away from the arrival band.
     - The timing-annotated gate-level runs at both corners (``make gls``,
       R15).
   * - DR20
     - Review of the release 1.2 plan. The top drill patches the locked
       bench. A lock check inside the patched copy fails, and running every
       other group with ``--only`` ends in SIGNOFF PARTIAL.
     - medium
     - Each drill's configuration runs from the project's root under its
       level's name, with its files and bench in the patched copy, and must
       give SIGNOFF PASS.
     - The drills' sign-off runs (``eco/``, R16).
   * - DR21
     - Review of the release 1.2 plan. The kit's flip-flop models drive an
       unknown after any timing violation, so an excused first-stage
       violation still passes an unknown on. A ring commit at an unrelated
       clock makes such violations certain, and the reset synchronizers see
       recovery and removal violations at a release near the clock.
     - medium
     - The timing checks of the synchronizers' first stages and of both
       reset-synchronizer stages are switched off by instance, each listed
       with its reason, and the ring run must complete its commit with the
       loaded configuration.
     - The gate-level ring run at both corners, whose 300 commits end with
       the loaded configuration, and ``core_reset``, in which no excused
       register fails (R15); every bench run passes at gate level since
       release 1.3 (R18).
   * - DR22
     - Review of the release 1.3 plan. ``commit_reset`` pulses ``rst_n`` at
       offsets that walk over the whole ``clk`` period, 2.2 to 30.9 ns wide.
       With one fixed delay on ``rst_n`` about one release in eight lands in
       the ``clk`` arrival band, a later one reaches the first synchronizer
       stage an edge after the bench's model expects, and a pulse shorter
       than the clear path ends before the outputs have fallen while the
       output check resumes at the release.
     - high
     - At gate level the bench asks the harness how long to wait before
       each release, so that it reaches every synchronizer's first stage at
       least 0.5 ns from its clock edges and at the edge that stands for the
       bench's own. The harness checks both at the stage. The outputs are
       exempt from their windows from the fall of ``rst_n`` until the bound
       of 6.8 ns, not until the release. The specification gives the least
       pulse, 1.0 ns.
     - ``core_pulse`` and ``commit_reset`` at gate level at both corners
       (R17).
   * - DR23
     - Review of the release 1.3 plan. In a removal violation RESET_B rises
       just after the CLK edge and so reads low at it. A rule that excused
       every violation on a register with RESET_B low at its edge would
       also excuse a reset-release race, and every width violation on
       RESET_B.
     - high
     - The reset rules excuse only setup and hold violations, with RESET_B
       low across the whole window or falling before the next edge. Every
       recovery, removal and width violation fails.
     - The gate-level runs, and ``make gls-excuse-fault``, which plants a
       removal violation on ``u_result_out.result_valid`` while the probe
       shows its RESET_B low and must be refused (R17).
   * - DR24
     - Review of the release 1.3 plan. A window for registers without a
       reset that ends with the bound of the output ports (about 4 ns then)
       is too short. The change reaches them through a cleared register's Q
       and the logic after it, and ``u_sort.top_list`` or
       ``u_feeder.partial`` can take it after the bound. A tile register
       whose own clear comes after a top register has already changed its
       D also takes a harmless violation with RESET_B high.
     - medium
     - The window of each register without a reset ends at its first edge
       after the timer's latest arrival at its D or SCD from the port's
       fall (up to 11.5 ns at the slow corner). A register with a reset is
       also excused where its RESET_B falls before its next edge.
     - The gate-level runs of every bench run that asserts ``rst_n`` (R17).
   * - DR25
     - Review of the release 1.3 plan. ``ring_out`` is the busy flag or the
       first status bit. The busy flag takes only the core reset and the
       status bits have no reset, so no path through a clear runs from
       ``ring_rst_n`` to ``ring_out``, and a check against a bound in ns
       fails in ``ring_reset_commit``, where the busy flag holds
       ``ring_out`` high until the commit ends.
     - medium
     - ``ring_out`` after ``ring_rst_n`` is stated in ``ring_clk`` edges or
       at the end of the commit, and the bound in ns is stated only for
       outputs that a clear reaches.
     - ``ring_reset`` and ``ring_reset_commit`` at gate level at both
       corners, and ``reset-path``, which finds no such path (R17).
   * - DR26
     - Review of the release 1.3 plan. The timer times through clear arcs
       only with ``sta_preset_clear_arcs_enabled`` set. Set in the
       functional constraints, which synthesis and the layout read, it
       opens every register's clear arc, so the bound on the reset ports
       would cover paths through the reset tree into all fan-out logic,
       longer than 7.5 ns in places, repair would change cells and
       sign-off would fail on paths that never occur in operation.
     - medium
     - The constraints stay as they are. The figure is the own check
       ``reset-path``, in a timer session of its own with the variable set,
       which fails above the bound.
     - ``make reset-path`` and ``reset-path-fault`` (a bound of 5.0 ns
       fails), and the layouts' hashes, equal to those of 1.2 (R17, R18).
   * - DR27
     - Review of the release 1.4 plan. The ECO stage gives a new register
       only a spare flip-flop whose clock and reset nets match, and never
       rewires a clock pin. With the spares behind shut clock gates, the
       ``frame_flag`` drill finds no spare and stops with the same message
       as the wrong-reset bad input, and the groups hold no cell that gives
       a 1 to open a gate.
     - high
     - A spare behind a gate fed from a clock counts as a spare of that
       clock. Taking it, the stage opens the gate by a new net from the
       group's tie-high cell (one of the group's tie cells is now a tie-high)
       to ``GATE``, and lists it. A new register that no spare's clock fits
       is told apart from one whose reset none has.
     - Both drills' SIGNOFF PASS on the 1.4 layouts (R20; ``frame_flag``
       with its goal ``cells_added`` raised to 1 for the tie-high cell, and
       open under the goal of 0 in R21). In 1.5 each tie-high cell drives a
       net of its own in the base, which the stage joins ``GATE`` to, and
       both drills pass under their goals (R22, R23). The wrong-reset bad
       input stops the patch, run as ``make eco-fault`` on the released
       layouts of 1.5 (R23, ``eco/README.rst``, "Checks of the stage").
   * - DR28
     - Review of the release 1.4 plan. An earlier SRAM clock takes time from
       the SRAMs' address and select paths. The read select from
       ``u_accept.read_pointer`` through the queue multiplexer and the
       window check stood at +0.708 ns in one layout of the 1.1 study, so
       the 0.74 ns advance that would remove the hold chains leaves it
       below zero.
     - high
     - The SRAM clocks aim at the registers' mean less 0.25 ns at the slow
       corner, inside the bound that the worst SRAM input path of the 1.3
       study leaves above the project margin (+0.974 ns less 0.60 ns). The layout study's table
       gains the worst SRAM input slack of each layout, which must keep
       0.60 ns. The chains that remain are on the write data.
     - ``make layout-study`` (R19), hold at both corners at sign-off (R19, R20).
   * - DR29
     - Review of the release 1.4 plan. One tie cell for each eight tied SRAM
       inputs split by polarity needs 108 cells when groups stay at one
       SRAM, against 100.5 for all 804 inputs, and eight byte-mask pins
       span about 80 um.
     - medium
     - One tie cell for each run of at most eight adjacent pins of one
       polarity on one SRAM's edge, 108 in all, each within 80 um of its
       pins, fixed and held from repair. The first try's failures
       came from the router's repair, which gives every tied
       input of a block its own tie cell and flags any held tie net with
       more than one such pin as over its limits. The groups are held from
       that repair, and the message that it still prints for them is listed
       in the tools notes.
     - ``make power-classes`` (108 tie cells at the SRAM pins) and sign-off's
       electrical checks of the tie nets (R19, R20).
   * - DR30
     - Review of the release 1.4 plan. A replanned clock tree changes the
       insertion that the chip balances against. A tree 0.25 ns faster at
       the slow corner clocks the macro's registers that much early in a
       chip balanced for 1.3, and the tower inputs lose setup.
     - medium
     - The mean insertion of each clock at each corner stays within
       0.10 ns of 1.3's. The chain from each clock port to the first
       branching is set to full drive after the tree, which took back
       the 0.26 ns that a sized-down ``ring_clk`` root had added.
     - The clock report at both corners, read flat (R19, R20).
   * - DR31
     - Review of the release 1.4 plan. A target of 80.0 mW needs 8.95 mW
       less, and the plan's own recoveries (gates 1.7, spares 1.4, hold
       buffers 0.1 mW) leave 5.7 mW to the clock trees.
     - medium
     - The target is 84.0 mW for the macro with its four tiles, each level
       lower than in 1.3, and each class has a budget in the specification
       from the 1.3 breakdown, which the release compares.
     - The sign-off power runs of both levels and ``make power-classes``
       (R20).
   * - DR32
     - Review of the release 1.5 plan. A ring reset timed by a ``ring_clk``
       register acts one edge later than 1.4's combinational clear. In the
       bench's ring reset test the reset falls 12 ns after an edge and
       ``ring_update`` rises at the falling edge, so the next edge samples
       both: the update is taken, the commit applies the ring, and a port
       has accepted a transfer while the logic behind it was in reset. At
       power-up ``ring_out`` shows the power-up status bit at the first
       falling edge.
     - high
     - An update is held one edge in ``request`` and the commit starts only
       if ``keep`` still allows it, ``ring_out`` is masked by both released
       resets, and the first transfer after a release stays at the third
       edge that samples the reset high. Every outcome that changed is
       restated in the specification (section "Resets on the ring clock"),
       and each bench check that followed 1.4 checks the restated outcome.
     - Bench runs ``+test=ring_reset``, ``+test=ring_reset_commit`` and
       ``+test=core_reset`` with the cycle-level cases, and the gate-level
       race runs at both corners (R22, R23).
   * - DR33
     - Review of the release 1.5 plan. A rule that lets a reset reach a
       gate enable through any ``ring_clk`` register is met by 1.4, whose
       races pass through the asynchronous clears of ``u_ring_reset``,
       ``u_core_ring_reset``, ``busy`` and ``ring_commit``. With the fix
       made only in ``ctp_ring``, each tile still forms its clear from its
       ``ring_rst_n`` and ``ring_commit`` pins, so a core reset during a
       commit with the ring reset applied can clear tile 0 and keep tile 3.
       Timing the pins inside each tile clears a tile during a commit that
       the top has started, and a ``ring_commit`` that falls late lets
       ``ctp_config`` apply an abandoned commit after a short core reset.
     - high
     - Only the clocked path of a ``ring_clk`` register times a reset:
       ``keep`` and ``core_ok`` sample the first stages, and every register
       input and gate enable of the ring reads them. ``keep`` drives the
       tiles' ``ring_rst_n`` pins, and the tile's clear reads nothing else.
       ``ring_commit`` keeps its asynchronous clear for the core.
     - The gate-level race runs, which compare each segment on its own, and
       the short core reset during a commit at the cycle level and at gate
       level (R22, R23).
   * - DR34
     - Review of the release 1.5 plan. Race runs left at the phase that the
       timer gives on 1.4 land on one side of the new sampling edge only,
       and the harness switches off the timing checks of every
       synchronizer stage, so the simulator resolves those samples without
       a window.
     - medium
     - After the fix each race run asserts just before, inside and just
       after the timer's window at each new sampling register, at both
       corners, and checks that every segment, the tiles' configuration and
       ``ring_out`` show a stated outcome.
     - The gate-level race runs at both corners on the 1.5 layouts (R23).

Review of the merge by rank
---------------------------

Release 1.1 changed the architecture of the sort's top list, which is
merged with each sorted beat by rank instead of by compare-exchange stages
(``runs/r12-sort-margin.rst``). The change was reviewed against the
specification and the change alone, in the same way as the plan. The
cases worked through were ties at equal Et within a beat, between the
running list and a new beat and at the boundary between ranks 6 and 7, a
beat and an event of all zeros, saturated Et in many towers, the first
event after each reset with the unreset list registers at random and at
unknown values, and a configuration commit in mid-stream. No fault was
shown, so DR16 is the only row.

The select of each lane is one-hot whenever both lists are in descending
order under the one order, which holds from the load of each event's first
beat on. Before the first event after power-up the list register holds
whatever it held, and a lane can then take the OR of several inputs. That
state is replaced at the first beat and never reaches a record. The
four-state runs found no unknown value in a record. The review's scratch
comparisons (686,400 merges of two lists against a reference merge and the
old merge, 108,900 with repeated keys, and about 905,000 events of a
directed bench, with 0 mismatches) and its checks of the unit and full
benches in both simulators were run outside the project. A sequential
equivalence check of the old and new sort unit ended undecided after 641
s, so it counts for nothing.

Review of the release 1.2 plan
------------------------------

Release 1.2 adds spare cells, a stage for changes in metal only, a diode at
every input of the top and timing-annotated gate-level simulation. The plan
of that work was reviewed against the statement of work, the released
project and the sign-off command's help, in the same way as the plan. Its
five findings (DR17 to DR21) were fixed in the plan before any of the work
was done. The lesser points taken in were a spare diode in every group, a
hold floor of +0.05 ns at sign-off, flat timing across the tile boundary
met and reported, about 2% spares in the tile against what the reach rule
needs at the top, and spare ``ring_clk`` flip-flops near the ring's logic.

Review of the release 1.3 plan
------------------------------

Release 1.3 states the core reset's assertion at the ports, times it, and
runs every bench run at gate level with the layout's delays. The plan of
that work was reviewed against the statement of work, the released
project, its bench, harness, constraints and the kit's flip-flop model.
Its five findings (DR22 to DR26) were fixed in the plan before the work
was done.

Review of the release 1.4 plan
------------------------------

Release 1.4 recovers power and cells at the same targets: clock gates on
the banks that load in few cycles, spare flip-flops off the running clock,
the SRAMs' clock planned from their paths, shared tie cells at the SRAMs
and the trees kept at 1.3's insertion. Five findings against the plan
(DR27 to DR31), each checked against the files or figures that it names,
were fixed in the plan before the work was done.

Review of the release 1.5 plan
------------------------------

Release 1.5 times both resets at a ``ring_clk`` edge inside the ring, gives
the spare tie-high cells a net of their own in the base layouts and tests
every surviving mutant. Three findings against the plan (DR32 to DR34),
each checked against the files that it names, were fixed in the plan
before the work was done. The lesser points taken in were new bench checks
joining existing runs at the limit of twelve, race runs of their own beside
the long ``commit_reset`` gate-level run, the reset groups changed with the
fix, and the configuration segments, not the status segment, kept at a core
reset.
