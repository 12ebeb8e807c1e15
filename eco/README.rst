Metal-only ECOs
===============

A change asked for after tape-out is made on the spare cells of a routed
level, so that only the metal above the cells changes. The frozen design's RTL
and scripts stay as they are and make still rebuilds the level's database.
The change itself is a patch of the RTL, and of the bench where its behaviour
shows, which make applies to a copy, and the layout is changed by a script on
the level's routed database (``build/LEVEL/final.odb``). Each ECO has its own
sign-off configuration with the level's locked limits.

The two drills below prove the stage. They are not part of a release.

.. list-table::
   :header-rows: 1

   * - ECO
     - Level
     - Change
   * - ``frame_flag``
     - ``ctp_core``
     - A status bit that shows framing errors since the previous commit
   * - ``halo_pass``
     - ``ctp_tile``
     - Halo positions answer a pass of R2 or R3 with zero

Description of an ECO
---------------------

``eco/NAME/`` holds:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``*.patch``
     - Unified diffs from the project's root (``patch -p1``) of files in
       ``rtl/`` and ``tb/``, applied in name order
   * - ``LEVEL.toml``
     - The sign-off configuration, named after the level that the ECO
       changes (``ctp_core.toml`` or ``ctp_tile.toml``)
   * - ``README.rst``
     - What the change is, why it was asked for, and its figures

The configuration includes the level's locked limits and is named
``LEVEL-NAME``, so that the lock applies to it and its record stands apart
from the level's. Its files and design description point into
``build/eco/NAME``. Its ``[frozen]`` table compares the layout with the
level's routed DEF and keeps ``base_layers``, ``pins`` and ``outline``, and
its goals allow no cell of the base to be added, removed, resized or moved.
The tie-high cell that opens a spare clock gate is connected in the base by
its own net, so the figure does not count it as added. On the layouts of
1.4, which had no such net, ``frame_flag`` missed the goal by that cell
(see its record).

Flow
----

``make eco-metal ECO=NAME`` builds the level if it is not built and then runs
these steps, with all results in ``build/eco/NAME``.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Result
   * - Patched copy of ``rtl/`` and ``tb/``, and a design description that
       names it; a patch that does not apply exactly, without fuzz, stops
       the stage with its name
     - ``mk/eco.mk``
     - ``src/``, ``design.json``
   * - The copy synthesized as the level is
     - the project's synthesis script
     - ``1_synth.v``
   * - The copy synthesized again with the spare cells' kinds alone
     - the project's synthesis script, every other logic cell excluded
     - ``spare_synth.v``
   * - The patch: changed pins, gates on spare cells, reused nets
     - ``flow/eco_patch.py``
     - ``patch.tcl``, ``patch_summary.txt``
   * - The patch applied to the routed database and the touched nets routed
       again
     - ``flow/eco_metal.tcl``
     - ``9_eco.odb``, ``.def``
   * - Antenna check that reads the tile's gate areas
     - ``flow/antennas.tcl``
     - ``9_eco_antennas.rpt``
   * - Final checks, netlist, parasitics at three corners
     - ``flow/finish.tcl``
     - ``final.odb``, ``.def``, ``.v``, ``final_slow.spef``, ``_typ.spef``,
       ``_fast.spef``
   * - GDS, abstract and timing views, picture
     - ``flow/gds.py``, ``flow/views.tcl``, ``flow/picture.tcl``
     - ``final.gds``, ``views/``, ``LEVEL_final.png``
   * - Slack of the level and of the changed register pins, before and after
     - ``flow/eco_paths.tcl``
     - ``reports/eco_paths.rpt``

``make eco-signoff ECO=NAME`` then runs the sign-off command on the ECO's
configuration, with its results in ``build/signoff/eco_NAME``. A change at the
top needs the tile's whole sign-off run in ``build/signoff/ctp_tile``, which
the check of the levels reads.

Finding the change
------------------

The patch is derived from the netlists, with no hand-written gates. The pins
that the change touches are found by simulating the base and the patched
netlist together, 4,096 random states at once, cut at registers, macros and
ports, which keep their names through synthesis. A register input or an
output port whose value differs, and every pin of a new register, is a
changed pin. An output port, a clock pin or a removed register refuses the
ECO.

The logic of each changed pin is copied from the netlist of spare kinds,
from the pin back to registers, ports and macro pins. A net of that copy
whose function a net of the layout already has is taken from the layout
instead, complemented by an inverter where that is the cheaper match. A match
is used only once it is proved: over every input combination where the two
cones have at most 20 inputs, and by the SMT solver z3 where they have more.
The copied logic is then covered again by single spare gates, over cuts of up
to four nets, a mux serving as an OR gate for example. A gate's cost is one
plus the distance of the next free spare of its kind in units of 150 um, so
that a kind that the nearby groups run out of gives way to others.

Where buffers or inverters of the base fed only changed pins, the new logic
drives their input, so that the repair's buffer trees stay in place. A cell
whose output net loses every load is taken off that net and left in place.

Every new gate takes the free spare of its kind nearest to the point that its
connections pull it to, and every new register the nearest free spare
flip-flop whose clock, read through its clock gate, and reset are those that
the patched netlist gives the register.

A net that the patch loads beyond the library's fanout limit (8) gets spare
buffers. Its new loads are taken in order along the die, in runs of at most
8 loads and 300 um, and each run is driven by the free spare buffer nearest
to it.

Spare flip-flops behind a clock gate
------------------------------------

The ``clk`` flip-flops of a spare group (two in a tile group, one in a top
group) take their clock through the group's own clock gate
(``spare_<group>_clockgate_0``, an ``sg13g2_slgcp_1``). ``SCE`` is on
``scan_en``, so the chains shift through them. ``GATE`` reads ``Q`` of the
group's first ``clk`` flip-flop, which the reset and the tied ``D`` hold
low, so the gate is shut in operation and shuts itself in the cycle after a
shift that left a 1 there. A tie cell on ``GATE`` would do the same in
silicon, but the timer then takes the gate's output for a constant in every
mode and leaves the spares and the shift paths through them untimed. The
``ring_clk`` spares stay on their clock without a gate.

The stage reads the state of each spare clock gate from the layout's netlist:

.. list-table::
   :header-rows: 1

   * - State
     - ``GATE`` on
     - Its flip-flops
   * - shut
     - ``Q`` of a flip-flop behind the gate, or a tie-low cell
     - spares of the gate's ``CLK`` clock
   * - open
     - a tie-high cell
     - spares of the gate's ``CLK`` clock, already clocked
   * - in use
     - any other net
     - not spares

A spare flip-flop behind a shut or open gate counts as a spare of the clock
on the gate's ``CLK`` pin, so a new ``clk`` register takes it as it took a
flip-flop on ``clk`` itself. When the stage takes one behind a shut gate, it
opens the gate in metal: ``GATE`` leaves the first flip-flop's ``Q`` net and
joins the net of the group's tie-high cell (``spare_<group>_tiehi_0_net``
on ``spare_<group>_tiehi_0``). The base layout holds that net without a
load, so the tie-high cell is connected in the frozen start and no cell
gains its first connection. A base whose tie-high cell has no net refuses
the change. ``patch_summary.txt`` lists the gate under "clock gates opened"
and among the spares used, and the log names the gate, the flip-flop, the
tie-high cell and its net. A gate that is open already is left as it is and
noted in the log. The flip-flops behind a gate in use are never taken.

Routing
-------

The patch connects the spare cells' pins, which sit on the group's tie
cells, and the changed pins. Every net that gains or loses a pin loses its
wires, and the router routes those nets again within an incremental global
route. Its own antenna cure is left out, since it places diodes. A routed net
over the antenna ratio gets the free spare diode nearest to the pin that the
check names, in up to three rounds. OpenROAD's check then reads the routed
DEF with the tile's gate areas and fails the stage on any violation. The
finish stage of the level writes the netlist and the parasitics.

Checks of the stage
-------------------

Each check that the stage makes was seen to fail on a bad input. The
messages are those of the layouts with a net on each spare tie-high cell.

- A patch that no longer fits the RTL stops the patched copy. The
  ``frame_flag`` RTL patch written before ``status_capture`` lost its reset
  gives ``1 out of 2 hunks FAILED -- saving rejects to file
  rtl/ctp_config.sv.rej`` and then ``frame_flag: ... does not apply to rtl/
  and tb/ as they stand, rejected hunks in build/eco/.../src``.
- The proof of a reused net refuses a net that the random states take for
  equal. On the top it refuses ``_08707_``, the counter's next value of bit
  15 (``D`` of ``u_feeder.frame_errors[15]``), as equal to
  ``u_feeder.frame_errors[15]``: the two differ only when the fifteen bits
  below are all ones, which none of the 4,096 states holds. An earlier
  version of the stage took such a match, the carry net ``_01193_`` for the
  inverse of ``frame_errors[11]``, which sign-off's equivalence check then
  failed (see the ``frame_flag`` record).
- The antenna check fails on the top's ``8_route.def``, before the level's
  own ECO stage placed its diodes, with two violations on the tile inputs
  ``u_tile1/feed_data[107]`` and ``u_tile3/feed_data[77]`` (Metal4,
  cumulative ratios 208.90 and 228.57 against 200).
- With the reset of ``frame_flag``'s new register taken from ``ring_rst_n``
  in place of the core's released reset, no spare flip-flop fits and the
  patch stops. The log reads ``u_config.frame_seen: 79 free spare
  flip-flops have its clock, none of them its reset`` and then ``no free
  spare flip-flop has the clock and reset of u_config.frame_seen``, so the
  clock is matched through the gates and the reset alone refuses them.
- With ``GATE`` of every spare clock gate moved onto ``scan_en`` in a copy
  of the top's netlist, the stage reads ``spare clock gates: 79 in use``,
  finds no free spare flip-flop on ``clk`` for ``frame_flag`` and stops with
  ``u_config.frame_seen: no free spare flip-flop has its clock``. With
  ``GATE`` of ``spare_49_clockgate_0`` on the group's tie-high net instead,
  it reads ``1 open, 78 shut``, takes ``spare_49_flop_0`` and leaves the
  gate as it is (``clock gate spare_49_clockgate_0 of spare_49_flop_0 for
  u_config.frame_seen is open already``).
- With the tie-high cells' nets taken out of a copy of the top's netlist,
  as in the layouts before they had them, the stage stops on the gate that
  it would open: ``spare_49_tiehi_0/L_HI has no net in the layout, so
  opening spare_49_clockgate_0 would connect a cell that the base holds
  unconnected``.

Limits
------

- A constant reaches a patch only through a spare gate's input, from the
  group's tie cell, and a 1 takes an inverter on it. A changed register pin
  that becomes a constant refuses the ECO.
- A new register must be a flip-flop with an asynchronous reset on a clock
  that the spare flip-flops have: ``clk`` everywhere, ``ring_clk`` in the
  groups near the ring.
- Opening a tile group's gate starts both of its ``clk`` flip-flops. The one
  left free stays a spare, and a later change takes it without a rewire.
- The tie-high cell of a group serves only its clock gate. A constant 1 of
  the change still takes an inverter on a tie-low cell.
- Changed pins are found by random simulation. A change that shows in fewer
  than about one state in 4,000 can be missed, and sign-off's equivalence
  check then fails.
- Buffers are added for fanout alone. A new net that reaches far has only the
  drive of a spare gate, and the stage neither sizes nor buffers for slack or
  capacitance, so its slack is read in ``reports/eco_paths.rpt`` and both at
  sign-off.
- The changed pins' logic is placed by its connections, not by timing.
