R17: the core reset's assertion timed, and every bench run at gate level
=========================================================================

This run changed no layout. Both levels were rebuilt from the committed
files and came out byte for byte as in release 1.2 (R16). Its subject is
the gate-level miss of 1.2: the bench's ``core_reset`` failed at both
corners because nothing stated or timed how soon the outputs follow the
fall of ``rst_n``, the bench drove two ports off their drive time in the
reset's cycle, and the kit's flip-flop model reports violations on
registers that the reset holds.

The reset's path to the outputs
-------------------------------

The own check ``reset-path`` reads both routed netlists flat with the
sign-off extraction, opens the registers' clear arcs in a timer session of
its own (``sta_preset_clear_arcs_enabled``), and times every path from the
fall of each reset port to the output ports. The layout's constraints are
unchanged. The latest path per output group:

.. list-table::
   :header-rows: 1

   * - From the fall of ``rst_n`` to
     - Slow corner, ns
     - Fast corner, ns
   * - ``result_valid``, ``result_start``
     - 4.808, 4.913
     - 1.889, 1.925
   * - ``result_data`` (worst bit 38)
     - 6.128
     - 2.404
   * - ``readout_valid``, ``readout_last``
     - 4.192, 5.069
     - 1.672, 2.014
   * - ``readout_data``
     - 5.048
     - 1.994
   * - ``ring_out`` (through the busy flag)
     - 4.159
     - 1.586
   * - ``scan_out``, chains ending on a register with a reset
     - 5.374
     - 2.097

``ring_rst_n`` reaches no output through a clear. The specification's
bound became the slow figure with a margin of 0.6 ns, rounded up, 6.8 ns.
The longest path was read in full:

::

   0.02  rst_n (in)
   1.42  eleven buffers to the synchronizer (rebuffer1665 ... max_length6322, sg13g2_buf_8)
   1.64  u_core_reset.stage2$_DFF_PN0_/Q            clear
   1.85  _11044_/X (sg13g2_mux2_1)                   test_mode bypass
   5.02  fourteen buffers of the reset tree (load_slew6340 ... fanout6345)
   5.54  u_result_out.result_data[38]$_DFFE_PP0P_/Q clear
   6.14  rebuffer2404, output6688 to result_data[38] (out)

Every path to an output passes through the clear of a synchronizer's second
stage (``u_core_reset``, or ``u_core_ring_reset`` for ``ring_out``) and of
the output register, which the check asserts. The same session gives the
latest arrival of a change launched by each port's fall at the data and
enable pins of every register without a reset, clock gate and SRAM: up to
11.536 ns at the slow corner and 4.605 ns at the fast one from ``rst_n``
(11,174 cells reached), 4.732 and 1.720 ns from ``ring_rst_n`` (1,238).
``reset-path-fault`` set the bound to 5.0 ns, and the check failed as it
must (``rst_n -> readout_data[26]: 5.048 ns above the bound of 5.000 ns``).

Gate-level runs
---------------

All twelve runs of the bench ran at both corners, with the harness and the
bench changes of this release, twelve simulations side by side beside other
work. The new runs and the first rules found four faults in the test, each
fixed before the figures below:

- ``switch`` drove ``tower_*`` at a ``ring_clk`` edge after each ring load,
  3.55 ns after the ``clk`` edge, at both corners. One bench tick now
  aligns the drive.
- ``core_pulse`` at the fast corner failed the bench's gate-level reset
  check at the bench's own fall, before the netlist's delayed fall had
  happened. The bench now counts from the netlist's fall that stands for
  its own.
- ``core_reset`` at the fast corner had a setup violation at the enable of
  a tile's column clock gate, and ``commit_reset`` at the fast corner 19
  violations on clock gates and on the enables of the record memory's
  SRAMs. The clear changes their inputs at any phase as it does a
  register's data. The rules now cover clock gates and SRAMs (the checks
  document, section "Resets at gate level").

The runs' own reports were written with the rules as they stood while each
run went, and the final rules were then applied to every run's violation
table and probe by hand. Every run passed with them:

.. list-table::
   :header-rows: 1

   * - Run
     - Slow corner, s (reset low, reset falls, unreset window)
     - Fast corner, s (the same)
   * - ``workload``
     - 91 (42, 0, 3)
     - 88 (0, 0, 0)
   * - ``core_reset``
     - 703 (42, 0, 5)
     - 657 (7, 0, 12)
   * - ``ring_reset``
     - 645 (42, 0, 3)
     - 606 (0, 0, 0)
   * - ``ring_reset_commit``
     - 1,101 (42, 0, 3)
     - 1,073 (0, 0, 0)
   * - ``commit``
     - 603 (42, 0, 3)
     - 573 (0, 0, 0)
   * - ``idle_commit``
     - 240 (42, 0, 3)
     - 237 (0, 0, 0)
   * - ``accept``
     - 2,104 (42, 0, 3)
     - 2,067 (0, 0, 0)
   * - ``framing``
     - 63 (42, 0, 3)
     - 56 (0, 0, 0)
   * - ``switch``
     - 2,076 (42, 0, 3)
     - 2,117 (0, 0, 0)
   * - ``core_pulse``
     - 51 (42, 0, 7)
     - 32 (22, 0, 11)
   * - ``stall``
     - 1,080 (42, 0, 3)
     - 1,087 (0, 0, 0)
   * - ``commit_reset``
     - 2,512 (1,092, 41, 512)
     - 2,606 (857, 12, 534)

The 45 violations of every slow run come from power-up, now that ``clk``
runs from time 0 with both resets asserted: 42 on registers that the reset
holds and 3 on ``u_sort.beat_codes``. ``commit_reset`` asserts ``rst_n``
286 times at every phase of ``clk``. The harness moved 79 of its releases
at the slow corner, by 6.5 ns at most, and 71 at the fast one, by 4.0 ns,
and checked all of them at the three synchronizers. No run saw an unknown
output or record, and no output moved outside its window after the bound.

Seen to fail
------------

::

   reset path failed with a bound of 5.0 ns, as it must
   gls-excuse-fault: removal violation on u_result_out.result_valid$_DFF_PP0_ at 66206762 ps,
     RESET_B low since 66205762 ps: not excused (a removal violation); the same row as a setup
     violation is excused by "reset low"
   gls-guard-fault: u_sort.start_line forced high at 546.926 ns in core_pulse at the slow corner:
     ERROR cycle 79: record launched with no complete event (launched 0, events 0)
   gls-release-fault: core_pulse at the slow corner with the releases where the bench puts them:
     u_core_ring_reset.stage1$_DFF_PN0_ samples the release of rst_n at 3422.386 ns, the bench's
     model at the edge standing for 3472.386 ns

The mutant scores of the top-level bench were measured again after its
changes, by the sign-off command's front checks: 29 of 30 and 18 of 20, as
in 1.2. The tile's bench is unchanged. Not run in this record: the typical
corner, the tile alone at gate level, and the drills at gate level.
