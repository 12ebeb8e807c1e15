frame_flag: framing errors since the previous commit
=====================================================

A drill of the metal-only ECO on the top (``ctp_core``). It adds one
register, 19 gates and 4 buffers on the spare cells of release 1.2, and it
is not part of a release.

Change
------

The status segment gains a flag that shows whether framing errors were
counted between the previous status capture and this one. It takes the top
bit of the ``frame_errors`` field, which keeps 15 bits of the count:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 39:25
     - ``frame_errors``
     - framing errors since the core reset, saturating at 32,767
   * - 40
     - ``frame_seen``
     - 1: a framing error was counted since the previous capture or the core
       reset

The other fields and the ring's length stay as *Interface*, section "Status
segment", gives them. An error in the cycle of a capture is counted
after the capture, as by the counter, so it sets the flag of the next status.
Bit 0 (``done``) stays 0 when loaded, because ``ring_out`` shows it as the end
of a commit.

Why a user asks for it
----------------------

The count is cleared only by the core reset and stops at its largest value.
To learn whether framing errors went on since the last commit, software must
keep the previous count, and once the count has saturated it cannot tell at
all. The flag answers that question in one bit of every status.

Patches
-------

``rtl.patch`` takes ``frame_error`` out of ``ctp_feeder`` as a port and adds
the register ``frame_seen`` to ``ctp_config``, set by a framing error and
cleared by the status capture. The capture register of bit 40 takes the flag,
and those of bits 39:25 take the count's low 15 bits ORed with its top bit.
The capture registers have had no reset since the ring's resets were
restated, and the patch leaves them so. ``frame_seen`` keeps the core's
reset.

``tb.patch`` changes the top-level bench. Every commit that ends keeps
whether framing errors were counted since the commit before, and every status
read checks bit 40 against it and reads bits 39:25 as the count. The framing
run adds a second commit, whose status must show the flag cleared. The
patched bench failed on the unpatched RTL (``+test=framing``: ``framing:
frame_seen 0, expected 1``), and passed all twelve runs on the patched RTL
of release 1.4. On the RTL with the ring's restated resets it still fails
``+test=framing`` unpatched, and passes eleven runs patched. ``core_reset``
fails there as it does on the unpatched RTL with the unpatched bench
(``before the core reset: switch_event 0 outside the events 2058 to 2060
that the records allow``), since the bench does not yet follow the restated
status behaviour.

Mapping
-------

Of the 2,512 registers, 16 status capture registers change their input and
one register is new. The netlist of spare kinds gave 35 gates, which came to
19 once reused nets and single gates covered them. Fifteen of them read
``frame_errors[15]``, so four spare buffers take those loads in runs along
the spine, and the register's output keeps 7 loads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spare gates used
     - 23: mux2 15, nand2 3, nor2 1, buf 4
   * - Spare flip-flops used
     - 1 (``spare_52_flop_0`` for ``u_config.frame_seen``)
   * - Nets of the base reused, each proved equal
     - 17
   * - Cells taken off their nets
     - 0
   * - Pins moved, nets routed again (stage)
     - 97, 67
   * - Nets rerouted (sign-off's frozen check)
     - 69
   * - Spare distance from the ideal place
     - mean 252 um, largest 648 um
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0

The top's groups hold one mux2 each, so the fifteen OR gates of the count
take fifteen groups along the spine, from x = 571 to 1,780 um. The changed
paths keep 3.6 ns of setup slack, so the spread costs nothing here.

Timing, from the stage's report on the extracted routes:

.. list-table::
   :header-rows: 1

   * - Slack
     - Base
     - ECO
   * - Level, slow setup
     - +0.704 ns
     - +0.704 ns
   * - Level, fast hold
     - +0.107 ns
     - +0.107 ns
   * - Changed register pins, slow setup
     - +6.295 ns
     - +3.609 ns
   * - Changed register pins, fast hold
     - +0.155 ns
     - +0.253 ns

Sign-off
--------

``signoff run eco/frame_flag/ctp_core.toml --record --out
build/signoff/eco_frame_flag`` gave ``SIGNOFF PASS ctp_core-frame_flag: 31
passed; not applicable: rebuilt, faults, record``, in 38 minutes. The levels
check read the tile's own whole run of release 1.2 (``SIGNOFF PASS ctp_tile:
29 passed``, ``build/signoff/ctp_tile``). It was the drill's first passing
run, so ``--record`` wrote its figures to ``runs/signoff.csv`` under
``ctp_core-frame_flag`` and did not compare them. The frozen check counted 69
nets rerouted and no cell added, removed, resized or moved.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``ctp_core``, release 1.2
     - ``ctp_core-frame_flag``
   * - Setup slack
     - +0.7126 ns
     - +0.7126 ns
   * - Hold slack
     - +0.0941 ns
     - +0.0942 ns
   * - Power
     - 88.945 mW
     - 88.953 mW
   * - Wire length
     - 2,013,570 um
     - 2,028,440 um
   * - Cell area
     - 311,151 um2
     - 311,151 um2
   * - Timed endpoints
     - 13,813
     - 13,815

The wire grew by 14,870 um (0.7%) over the 69 rerouted nets.

The first layout of this drill failed sign-off's equivalence check, in a
run of the logic group, at
``u_config.status_capture[35]``. The stage had taken a carry net of the
counter (``!(frame_errors[11] | frame_errors[10] & ...)``) for the inverse
of ``frame_errors[11]``. The two differ only when the eleven bits below are
all ones, which none of the 4,096 random states held, and the exhaustive
comparison that should have refused the match was cut to 4,096 rows by the
width of the cell functions. The functions now take words of any width, a
match with more than 20 inputs goes to the SMT solver, and the stage refuses
the same net (``same_function`` gives false for that pair).

The first whole run of the next layout failed the electrical check alone, at
every corner of both modes: ``u_feeder.frame_errors[15]$_DFFE_PP0P_/Q``
drove 24 pins (at most 8) and 379.8 fF (at most 300 fF) at the slow corner,
because each of the fifteen OR gates read it. The stage now keeps every net
within the library's fanout limit with spare buffers, four here, and a
check run of ``electrical``, ``slack``, ``frozen`` and ``equiv`` then passed
(``build/signoff/eco_frame_flag_check``).

On the layouts of release 1.4
-----------------------------

The top's spare ``clk`` flip-flops sit behind a clock gate of their group
since release 1.4. On those layouts (run R19) the stage took
``spare_28_flop_0`` for ``u_config.frame_seen`` and opened
``spare_28_clockgate_0`` by a new net from ``spare_28_tiehi_0`` to its
``GATE``, with 22 spare gates (3 buffers, 12 mux2, 5 o21ai, 2 xnor2) and 15
nets of the layout reused, each proved equal. The level's slack stayed at
+0.957 ns (slow setup) and +0.029 ns (fast hold) at the flow; the changed
register pins read +2.635 ns and +0.262 ns.

The first sign-off run on these layouts failed the goals alone:
``cells_added: 1 (at most 0)``. The frozen check's ``base_layers`` passed,
which holds every cell of the base with its place, fill included, and the
cell lists of the base and the change are the same 108,545 instances. The
figure counts a cell that has no connected pin in the start as added once
it gains one, and the tie-high cell that opens the gate has its output open
in the base, as the ECO procedure of the integration notes has it.
``signoff run eco/frame_flag/ctp_core.toml --record`` wrote the drill's
figures (power 84.313 mW, setup +1.0025 ns, hold +0.0514 ns).

The release run R20, at ``61f16ef``, signed the drill off with its goal for
``cells_added`` raised to 1 for that cell. The goal is back at 0, since
raising it loosened the drill's own check, and the miss stands as the row
``ctp_core-frame_flag:goals:cells_added`` in ``signoff/pending``: the drill
gives ``SIGNOFF OPEN`` (run R21). A named net on each spare tie-high
cell's output in the base layout would give the cell a connection in the
start and keep the goal at 0; that needs a new layout of both levels.

With a net on each tie-high cell
--------------------------------

The spare tie-high cells now drive a net each in the base layouts of both
levels (``spare_<group>_tiehi_0_net``, with no load). On those layouts,
built with the ring's restated resets, the stage took ``spare_49_flop_0``
for ``u_config.frame_seen`` and joined ``GATE`` of ``spare_49_clockgate_0``
to ``spare_49_tiehi_0_net``, with 21 spare gates (3 buffers, 12 mux2, 6
o21ai) and 16 nets of the layout reused, each proved equal. The changed
register pins read +3.888 ns (slow setup) and +0.229 ns (fast hold), and
the level's slack stayed at +0.766 ns and +0.109 ns.

``make eco-signoff ECO=frame_flag`` (``build/signoff/eco_frame_flag``)
passed ``frozen`` with 69 nets rerouted, and the goals gave
``cells_added: 0 (at most 0)``, with no cell removed, resized or moved. The
same change judged against a copy of the base without the tie-high nets
gave ``cells_added: 79``, every tie-high cell of the top being connected in
the change and open in that start, so the base's nets are what keep the
figure at 0. The goals check failed only on the row of ``signoff/pending``
that lists the earlier miss, under which nothing fails now.

The run did not sign off, on checks that the change does not touch. The
bench, coverage, mutant and gate-level checks fail on ``core_reset`` as
above. ``crossings`` (the first stages of ``u_ring_reset`` and
``u_core_ring_reset`` feed ``u_ring.keep`` and ``u_ring.core_ok``) and the
shift mode's ``slack`` (``rst_n`` to ``ring_out``, -14.121 ns) fail on the
base top in the same way. ``levels`` fails because the tile's own run fails
its bench and crossings on the same RTL, and ``record`` fails on that setup
slack and on the cell area and excepted endpoints of the new RTL.
