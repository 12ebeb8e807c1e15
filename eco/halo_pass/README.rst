halo_pass: halo positions pass zero for R2 and R3
=================================================

A drill of the metal-only ECO in the tile (``ctp_tile``). It changes gates
only, four of them on the spare cells of release 1.2, and it is not part of
a release.

Change
------

A halo position has no registers R0 to R3. For ``out`` = pass with a register
as ``a_sel`` it now loads ``O`` with its tower Et only for R0 and R1, and with
zero for R2 and R3:

.. list-table::
   :header-rows: 1

   * - ``out``
     - ``a_sel``
     - Halo ``O``, release
     - Halo ``O``, this change
   * - sum, reg
     - any
     - ``ET``
     - ``ET``
   * - pass
     - R0, R1
     - ``ET``
     - ``ET``
   * - pass
     - R2, R3
     - ``ET``
     - 0
   * - pass
     - N, E, S, W
     - the neighbour's ``O``
     - the neighbour's ``O``

Everything else in *Calorimeter trigger processor core: specification*,
section "Processing element", stays as it is.

Why a user asks for it
----------------------

R2 and R3 hold cluster and isolation sums, which a halo position never forms.
A program that passes R2 or R3 to the neighbours, to add a neighbour's
cluster sum for example, now reads zero from the halo, as from an element
whose sums are empty, where the release gives it the halo tower's Et. The
default program and every program of the test cases pass only R1 or a
neighbour, so their results do not change.

Patches
-------

``rtl.patch`` changes the decode of ``halo_take_et`` in ``ctp_sequencer``. The
column control registers keep their names, and one bit of each of the seven
takes the new function.

``tb.patch`` changes the tile bench's reference model for halo positions and
adds a setup whose steps 11 to 14 pass R2 and R3 and add the west and east
neighbours into them, which reaches the halo at the region's edges. The
ports run sends sixteen events with it. The patched bench failed on the
unpatched RTL (``+test=ports``: ``position 14: code 13f1, expected 1342`` and
more), and passed all seven runs on the patched RTL.

Mapping
-------

The seven changed control register inputs were fed by one inverter
(``rebuffer2858``) and two inverters behind it, which placement's repair
added. The new logic drives that first inverter, so the repair's tree stays
and one pin moves for the seven. The old decode gate (``_07655_``) lost its
only load and was taken off its net.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spare gates used
     - 4: a22oi 1, o21ai 2, xnor2 1, in groups 1 and 23
   * - Spare flip-flops used
     - 0
   * - Nets of the base reused, each proved equal
     - 8
   * - Cells taken off their nets
     - 1 (``_07655_``)
   * - Pins moved, nets routed again (stage)
     - 18, 17
   * - Nets rerouted (sign-off's frozen check)
     - 18
   * - Spare distance from the ideal place
     - mean 54 um, largest 70 um
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0

Timing, from the stage's report on the extracted routes:

.. list-table::
   :header-rows: 1

   * - Slack
     - Base
     - ECO
   * - Level, slow setup
     - +1.165 ns
     - +1.165 ns
   * - Level, fast hold
     - +0.080 ns
     - +0.080 ns
   * - Changed register pins, slow setup
     - +2.214 ns
     - +1.313 ns
   * - Changed register pins, fast hold
     - +0.642 ns
     - +0.710 ns

A first layout connected the seven register inputs straight to the new gate,
an o21ai of the smallest drive, across the tile, and missed setup by
0.098 ns at ``u_sequencer.control[0][0]``. Driving the repair's inverters
instead gave the slack above.

Sign-off
--------

``signoff run eco/halo_pass/ctp_tile.toml --record --out
build/signoff/eco_halo_pass`` gave ``SIGNOFF PASS ctp_tile-halo_pass: 29
passed; not applicable: macros, rebuilt, levels, faults, record``. It was the
drill's first whole run, so ``--record`` wrote its figures to
``runs/signoff.csv`` under ``ctp_tile-halo_pass`` and did not compare them.
The frozen check counted 18 nets rerouted and no cell added, removed,
resized or moved.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``ctp_tile``, release 1.2
     - ``ctp_tile-halo_pass``
   * - Setup slack
     - +1.1688 ns
     - +1.1692 ns
   * - Hold slack
     - +0.0688 ns
     - +0.0688 ns
   * - Power
     - 14.962 mW
     - 14.965 mW
   * - Wire length
     - 1,856,800 um
     - 1,857,440 um
   * - Cell area
     - 439,137 um2
     - 439,137 um2

On the layouts with spare clock gates
-------------------------------------

Once the spare ``clk`` flip-flops took their clock through a clock gate in
every group (commit ``8dfd457``), the drill was made again on the new tile.
It takes no flip-flop, so no gate was opened, and the same four gates
(a22oi 1, o21ai 2, xnor2 1) came from the same kinds of spare.
``make eco-signoff ECO=halo_pass``, with ``--record`` added to the sign-off
command since the tile's power had moved, gave ``SIGNOFF PASS ctp_tile-halo_pass: 29 passed; not
applicable: macros, rebuilt, levels, faults, record``. The frozen check
counted 16 nets rerouted and no cell added, removed, resized or moved.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``ctp_tile``
     - ``ctp_tile-halo_pass``
   * - Setup slack
     - +1.0829 ns
     - +1.0824 ns
   * - Hold slack
     - +0.0805 ns
     - +0.0805 ns
   * - Power
     - 14.379 mW
     - 14.382 mW
   * - Wire length
     - 1,853,313 um
     - 1,854,021 um
