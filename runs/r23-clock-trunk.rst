R23: the top's clock trunk, SRAM slew buffers beside their pins, top layout of 1.5
==================================================================================

R22's top put the macro's mean insertion of ``clk`` at the slow corner
0.101 ns after 1.4's, past the bound of 0.10 ns that the chip's tree
relies on. Its tree log showed why: the chain from the ``clk`` port to the
tree's first branching had five full-drive inverters (``clkbuf_0_clk`` to
``clkbuf_4_0_0_clk``, path depth 8 to 20), where 1.4's had three (depth 5
to 16), so every register of the clock paid two more stages; the earliest
sink came at 1.009 ns against 0.797 ns in 1.4. The tree builder cuts that
chain at its own segment length. The top now keeps the fewest stages,
inverters taken out in pairs, that leave no wire between two kept stages
longer than 1000 um (1.4's chain ran 950 um between two full-drive stages
within the slew limit): three, the longest wire 802 um (``flow/cts.tcl``,
``trunk_segment_limit``). The ``ring_clk`` trunk found no such choice and
kept its stages. The tile's trunks are left as built
(``trunk_segment_limit`` 0), and its layout is R22's byte for byte.

The run was made in a working checkout of ``e3827ed`` with the Makefile of
that commit (build folder under ``/var/cache``). Its layouts are those of
release 1.5, rebuilt in the release run R24.

Steps that failed on the way
----------------------------

- The first layout with the trunk cut (``66c36f9``) gave ``SIGNOFF FAIL``
  on the top's electrical check alone: ``slew/func/fast_1p32V_m40C: 2 pins
  over; worst u_latency_buffer.g_sram[3].u_sram.u_sram/A_ADDR[3] 0.4046 ns
  (at most 0.38), u_latency_buffer.g_sram[4].u_sram.u_sram/A_ADDR[3]
  0.3908 ns``, and the typical corner 0.4811 against 0.476 ns. The net's
  driver, ``load_slew7297`` (``sg13g2_buf_16``), a buffer of the global
  route's slew repair, stood 287 um from the two pins, and the routed wire
  went round SRAM 3. Stronger drive does not cure a wire's own slew; a
  buffer by the pins does. The ECO stage's repair said so too: ``The slew
  limit, less the margin, is still not met at 3 driver(s)``.
- A rule that moved every buffer driving macro inputs alone beside them
  moved 319 cells, timing buffers up to 1,156 um and two ``ring_clk``
  leaves into the tiles' pins among them (the tiles are macros to the
  flow). It was dropped after one build, without a sign-off run.
- The rule kept moves only a slew repair's buffer (``load_slew``) whose
  loads are all SRAM inputs, when it stands more than 20 um from their
  centre (``e3827ed``, ``sram_buffer_reach``): 16 buffers, 91 to 294 um.
  Electrical then passed.
- The ``frame_flag`` drill's first sign-off on this layout failed LVS: its
  GDS was that of the drill on the earlier top. ``mk/eco.mk`` made the
  GDS and picture from ``final.def``, which comes out of ``final.odb``'s
  rule with no recipe of its own, so make did not see it change on a
  rebuild. Both now name ``final.odb`` too. A build from an empty folder,
  as in a release run, was never affected.

Sign-off records (``--record``)
-------------------------------

The top was run with every check but the bench's three (bench, coverage,
mutants, which judge the RTL and were run on this RTL in the working
checkout: 16 of 16 bench items, drawn mutants 30 of 30, control 19 of 20,
coverage 100%). Without the bench's figures its ``goals`` check errs on
``bench_cycles_per_event`` and the two latency figures, the only failure::

   ctp_core: 26 passed; failed: goals (bench figures not measured); not run: bench, coverage, mutants
   figures: power_mw=84.043 setup_slack_ns=0.88628 hold_slack_ns=0.10603 synth_cells=11141
   SIGNOFF PASS ctp_core-frame_flag: 31 passed; not applicable: rebuilt, faults, record
   figures: power_mw=84.061 setup_slack_ns=0.88616 hold_slack_ns=0.10603 synth_cells=11178 (goals: cells_added 0)

The tile and ``halo_pass`` keep R22's records (the tile's layout is the
same).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (R19, R20)
     - R22
     - R23
   * - Top setup, hold (ns)
     - +1.003, +0.050
     - +0.973, +0.045
     - +0.886, +0.106
   * - Power, macro and the top's own cells (mW)
     - 84.301, 26.94
     - 84.112, 27.41
     - 84.043, 27.338
   * - Placed cells, top
     - 16,617
     - 17,341
     - 17,332
   * - The top's hold buffers
     - 332
     - 999
     - 980
   * - Layout study setup (ns)
     - +1.003, +0.738, +0.851
     - +0.973, +0.963, +0.898
     - +0.886, +0.819, +1.129
   * - Layout study, SRAM inputs (ns)
     - +1.152, +0.738, +0.851
     - +1.305, +1.453, +1.379
     - +1.073, +0.819, +1.653

The study's worst path in the kept layout is an SRAM read,
``u_latency_buffer.g_sram[4]`` to ``read_data[146]``, and in the layout
with the input buffers at their pins the read pointer into SRAM 4's
``A_MEN`` (+0.819 ns); each layout keeps the margin of 0.60 ns
(``make layout-study``, ``build/study/table.txt``). ``u_ring`` has 509
cells and 0.110 mW, ``u_config`` 689 cells and 0.635 mW (``make
power-classes``).

Clock insertion (own checks ``clock-report`` and ``clock-insertion``)::

   flat     slow  clk      all       17702   1.762   2.014   2.455
   flat     fast  clk      all       17702   0.742   0.829   0.970
   flat     slow  ring_clk all        1306   1.518   1.781   1.892
   flat     fast  ring_clk all        1306   0.636   0.728   0.789
   clock insertion: clk      slow mean 2.014 ns over 17702 sinks, base 1.973 ns, change +0.041 ns, limit 0.10 ns, pass
   clock insertion: clk      fast mean 0.829 ns over 17702 sinks, base 0.803 ns, change +0.026 ns, limit 0.10 ns, pass
   clock insertion: ring_clk slow mean 1.781 ns over 1306 sinks, base 1.812 ns, change -0.031 ns, limit 0.10 ns, pass
   clock insertion: ring_clk fast mean 0.728 ns over 1306 sinks, base 0.739 ns, change -0.011 ns, limit 0.10 ns, pass

The top's tree reaches the tiles' clock pins at 0.62 to 0.68 ns at the
slow corner (0.68 to 0.74 ns in R22, 0.58 to 0.62 ns in 1.4); the top's
registers come at 2.213 ns on the mean, the tiles' at 1.953 to 2.011 ns.
On R22's layouts ``clock-insertion`` fails on ``clk`` at the slow corner,
+0.101 ns.

``make lef-compare LEF_BASE=`` (a build of ``61f16ef``)::

   lef compare: ctp_tile, size 1156.32 x 646.38 um, 334 pins in ..., 334 in ...
   lef compare: outline and every pin's direction, use and shapes are the same
   lef compare: ctp_core, size 3162.72 x 1572.48 um, 362 pins in ..., 362 in ...
   lef compare: outline and every pin's direction, use and shapes are the same

Race runs on the first layout of the trunk (``66c36f9``, before the SRAM
buffers moved): all eight pass, ``race_update`` 207 and 263 s,
``race_shift`` 221 and 320 s, ``race_overlap`` 461 and 591 s,
``race_pulse`` 234 and 357 s (fast, slow). R24 makes them again on the
final layouts.
