R22: the ring's resets at ring_clk edges, named tie-high nets, layouts of 1.5
==============================================================================

Release 1.4 formed the ring's clear and the enables of its shifts and
updates from the released resets and from ``busy`` and ``ring_commit``,
which the core reset's synchronizer clears. A fall of either reset reached
register inputs and clock-gate enables of ``ring_clk`` at its own phase.
Each tile formed its segment clear from its ``ring_rst_n`` and
``ring_commit`` pins, so the four tiles could take one fall at different
edges. The gate-level race runs (below) showed it on 1.4's layouts. In 1.5
each released reset is sampled once in ``ctp_ring`` (``keep`` for the ring
reset, ``core_ok`` for the core reset), every register input and gate
enable of the ring reads only these two, ``keep`` drives the tiles'
``ring_rst_n`` pins, and an update waits one edge in ``request`` so that a
commit never starts on a ring that is being cleared. The specification
restates the outcomes at ``ring_clk`` edges (section "Resets on the ring
clock") and lists every reset-domain crossing.

The run was made in the working checkout at ``26200fa`` (layouts), with
the documents of the later commits. The tile's layout is release 1.5's; the
top's was built again in R23 with its clock trunk cut to three stages
(``runs/r23-clock-trunk.rst``).

Steps that failed on the way
----------------------------

- The first fix sampled the synchronizers' first stages, which kept 1.4's
  first transfer at the third edge after a release. The top's crossings
  check failed: ``stage 1 of 2 (u_ring_reset.stage1) must feed one
  flip-flop of its own clock and nothing else, and feeds u_ring.keep``.
  ``keep`` and ``core_ok`` now sample the released output, and the ring's
  first transfer moved to the fourth edge, restated.
- Masking ``ring_out`` with the test-bypassed resets gave a path from
  ``rst_n`` to ``ring_out`` in the shift mode: ``fail
  output_setup/shift/slow_1p08V_125C: -14.1 ns, rst_n to ring_out``. The
  mask takes the synchronizers' second stage without the bypass.
- A rebuilt top was 0.03 ns over the SRAMs' slew limit at the fast corner
  on one address net (``A_ADDR[3]`` of SRAMs 3 and 4, 0.4115 ns against
  0.38 ns). Sign-off's extraction gave that net 1572 ohm where the flow's
  gave 898, and over the top's 1,294 nets above 200 ohm the median ratio is
  1.78 (1.41 to 2.33 between the tenth and ninetieth percentile). A larger
  slew margin changed nothing, since the flow saw 0.238 ns there. The ECO
  stage now repairs slew and load against 1.8 times the extracted
  resistance and times at nominal (``e2f362a``). Electrical passes.
- The tile's crossing entry for ``ring_commit`` into the segment's clear
  matched nothing once the clear stopped reading it, and was removed.

Sign-off records (``--record``)
-------------------------------

::

   SIGNOFF PASS ctp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   figures: power_mw=14.176 setup_slack_ns=1.1229 hold_slack_ns=0.06733 synth_cells=18501
   ctp_core (--only, every check but the bench's): 23 passed
   figures: power_mw=84.112 setup_slack_ns=0.97347 hold_slack_ns=0.044698 synth_cells=11141
   ctp_tile-halo_pass: frozen 3 of 3, goals 5 of 5, slack, power, bench passed
   ctp_core-frame_flag: frozen 3 of 3, goals 8 of 8 (cells_added 0), slack, power, bench passed

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (R19, R20)
     - 1.5
   * - Tile setup, hold (ns)
     - +0.696, +0.051
     - +1.123, +0.067
   * - Top setup, hold (ns)
     - +1.003, +0.050
     - +0.973, +0.045
   * - Power, tile and macro (mW)
     - 14.340, 84.301
     - 14.176, 84.112
   * - The top's own cells (mW)
     - 26.94
     - 27.41
   * - Placed cells, tile and top
     - 22,751 and 16,617
     - 22,853 and 17,341
   * - The top's hold buffers
     - 332
     - 999
   * - Layout study setup (ns)
     - +1.003, +0.738, +0.851
     - +0.973, +0.963, +0.898
   * - Layout study, SRAM inputs (ns)
     - +1.152, +0.738, +0.851
     - +1.305, +1.453, +1.379

What the ring's change itself adds (``make power-classes``, by unit):
``u_ring`` 508 cells and 0.111 mW (504 and 0.107 in 1.4),
``u_config`` 669 cells and 0.634 mW (596 and 0.481), the tile's
``u_ring`` 766 cells (767). ``u_config``'s rise is mostly clock tree power
placed on its gated capture bank. The rest of the top's growth is the
layout's: hold repair took 999 buffers where 1.4 took 332, since the top's
tree now reaches the tiles' clock pins about 0.1 ns later (below), and the
paths from the top's registers into the tiles need that much more hold.

Clock insertion (own check ``clock-report``, read flat, least, mean,
greatest in ns)::

   flat     slow  clk      all       17702   1.819   2.074   2.534
   flat     fast  clk      all       17702   0.771   0.860   1.016
   flat     slow  ring_clk all        1306   1.521   1.783   1.905
   flat     fast  ring_clk all        1306   0.636   0.728   0.792

1.4's means were 1.973, 0.803, 1.812 and 0.739 ns. ``clk`` at the slow
corner moved +0.101 ns, past the bound of 0.10 ns, and stands in
``signoff/pending``. The tiles' own trees are as in 1.4 (1.33 ns inside
the tile). The top's tree reaches the tiles' clock pins at 0.68 to 0.74 ns
(0.58 to 0.62 ns in 1.4, read again from 1.4's layouts), and its earliest
sink at 1.009 ns where 1.4's was at 0.797 ns. No layout attempt at it was
made.

``make lef-compare LEF_BASE=`` (1.4's build)::

   lef compare: ctp_tile, size 1156.32 x 646.38 um, 334 pins in ..., 334 in ...
   lef compare: outline and every pin's direction, use and shapes are the same
   lef compare: ctp_core, size 3162.72 x 1572.48 um, 362 pins in ..., 362 in ...
   lef compare: outline and every pin's direction, use and shapes are the same

Race runs
---------

Four gate-level runs of their own, each at the slow and the fast corner,
place a reset's fall from the timer's figures (``scripts/gls/race.tcl``):
before, inside and after the window of every ring register and gate input
that the fall reaches. Each run shifts the whole ring out and compares each
segment on its own, reads the shadow registers of the top and the tiles,
and checks ``ring_out``.

On 1.4's layouts every run failed (``build/gls`` of a checkout of
``01fc1e3``):

- ``race_update``: setup violations that no reset rule excuses, at the
  clock gates of tiles 1 and 3 and at ``u_ring.ring_commit`` and ``busy``
  (14 violations at the slow corner, 2 at the fast one).
- ``race_shift``: ``shifts seen by segment: top 5 tile 0 4 tile 1 none
  tile 2 none tile 3 none`` at the slow corner, ``top 5 tile 0 4 tile 1 4
  ...`` at the fast one.
- ``race_overlap``: ``top differs tile 0 matches tile 1 differs tile 2
  matches tile 3 differs``, the top and tiles 1 and 3 cleared and tiles 0
  and 2 kept, with gate violations; at the fast corner the top cleared and
  every tile kept.
- ``race_pulse``: the status segment kept and ``ring_out`` high while the
  reset acts. These are the restated outcomes; no trial of 1.4 applied an
  abandoned commit.

On the fix, before the final RTL of ``a6c4ad7`` and the layouts above,
every trial gave a stated outcome at both corners: ``race_update`` no
commit, no commit, commit; ``race_shift`` 3, 3 and 2 shifts with every
segment alike; ``race_overlap`` kept or cleared as the ring reset's
release falls; ``race_pulse`` configuration kept and status cleared. The
release run R24 makes them again on the layouts of R23. Two weaknesses stand:
with the sampling registers' checks off, a trial inside the window always
takes the new value, so only the trials before and after show both
resolutions; and ``u_ring_reset.stage1`` drives ``ring_commit``'s scan
input, where a ring reset falling 1.109 to 1.219 ns after an edge (slow)
gives a violation that the kit's model turns into an unknown value, which
no reset rule excuses (``signoff/pending``, ``gls-reset-checks``).

Benches and mutants
-------------------

The top's bench checks the restated outcomes, with the four cases at the
cycle level in its existing runs (``ring_reset``, ``core_reset``,
``ring_reset_commit``): 12 of 12 runs pass in 18 s. Its mutants: 29 of 30
and 19 of 20 (17 of 20 before the new tests). The tile's bench drives
``ring_rst_n`` as ``keep`` does: 28 of 30 and 18 of 20, no survivor
killable at the ports (``doc/checks.rst``). Coverage is 100% at both
levels.

Drills
------

Each spare tie-high cell drives ``spare_<group>_tiehi_0_net`` in the base
layouts (29 in the tile, 79 at the top). ``frame_flag`` opens
``spare_49_clockgate_0`` on ``spare_49_tiehi_0_net`` and gives
``cells_added`` 0; the same change against a copy of the base with those
nets taken out gave 79. ``make eco-fault``, the change with its register's
reset taken from the ring reset port, stops with ``u_config.frame_seen: 79
free spare flip-flops have its clock, none of them its reset``.
