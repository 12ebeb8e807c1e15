R26: release 1.7
================

``make signoff`` ran whole at commit ``99889ae``, in a clone of its own
beside the locked limits, with an empty ``build/`` and an empty home
folder, from 00:40 UTC, and ended without error after 64 minutes. It
built both levels from the RTL to GDS, ran the sign-off command on the
tile and the top, then side by side both levels at the release bars, the
gate-level runs and the two metal-only drills, then the project's own
checks, the hand-off views and the what-if runs.

The release changes one assertion: ``shadow_load_only`` no longer judges,
at the first ``clk`` edge after ``shift``, the change that the last shift
edge made (``ea1fbfc``). Synthesis reads no assertion: the synthesized
netlists of both levels hash as before the change, so no layout stage ran
again, and every file of both levels (netlists, DEF, GDS, SPEF) hashes as
in R25 and R24, in this run and in a rebuild of the working tree before
the release:

::

   256804391385ad4547c1246d9e37b6d7110f2d4c3d2bac7e2cc27548d89d7446  ctp_tile/final.gds
   df150ecf23b6c23d2aa7315c5200526f707b0d20bafe643ffde1fd353e7e790e  ctp_tile/final.v
   2b659477bf97a1f60ef643a0a5895b1f5b61572ec9a5d7f0eb08cfbaa1d8622e  ctp_tile/1_synth.v
   8d2bc82dd745cd9a77c181b807ffc1092132c2f02a00b0daf3d6208c1142be32  ctp_core/final.gds
   ea39291c2d6b608700a499c96ca59a63c8ebe675a914dbeb9b7ec67f9759a466  ctp_core/final.v
   354d0848c5728fa3780410293bc33b552ab0b333c902e8a4b8a7682b637b4330  ctp_core/1_synth.v

The three SPEF files of each level match too. The pictures of R24
(``runs/ctp_core.png`` and the tile's) show the same layouts.

::

   SIGNOFF PASS ctp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS ctp_core: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ctp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (--release)
   SIGNOFF PASS ctp_core: 31 passed; not applicable: frozen, rebuilt, faults                   (--release)
   SIGNOFF PASS ctp_tile-halo_pass: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS ctp_core-frame_flag: 32 passed; not applicable: rebuilt, faults
   eco-fault: frame_flag with frame_seen on the ring reset was refused, as it must be
   gls took 3524 s
   gls: 36 passed, 0 failed
   gls-excuse-fault: the planted removal violation was refused, as it must be
   gls-guard-fault: the run with u_sort.start_line forced high failed, as it must
   gls-release-fault: the run with unplaced releases failed the release checks, as it must
   flat timing: func slow: setup 0.856 ns (total 0.000), hold 0.266 ns (total 0.000), 0 unannotated drivers
   flat timing: func fast: setup 2.993 ns (total 0.000), hold 0.088 ns (total 0.000), 0 unannotated drivers
   clock insertion: 4 of 4 means within 0.10 ns of the base
   rst_n: latest at an output 6.358 ns (scan_out[16]), bound 6.800 ns      (slow)
   rst_n: latest at an output 2.469 ns (scan_out[16]), bound 6.800 ns      (fast)
   own checks passed
   manifest: build/handoff/MANIFEST.txt, 24 views
   dependency probe: 174 inputs of 24 read-backs, 174 rerun, 0 missed

The clone stood beside the locked limits, so the lock check ran and passed
in every run of both levels and both drills (2 of 2 items at each level);
that is the one check more than in R25.

Every figure that sign-off records is that of R25: the tile's setup
+1.123 ns and hold +0.067 ns, the top's +0.886 and +0.106 ns, power
84.043 mW for the macro and 14.176 mW a tile, and the record check of each
level and drill passed against ``runs/signoff.csv``. The top's bench,
coverage and mutant checks take ``shift_mode`` with its two new captures
as the extra bench: coverage 100% of lines and branches, mutants 30 of 30
drawn and 19 of 20 control (survivor ``feed_last``, as before), the
tile's 28 of 30 and 18 of 20. The gate-level runs excused 3,216 violations
(2,121 "reset low", 87 "reset falls", 1,008 "unreset window"), as in R25,
and refused none. ``shift_mode`` is not among them.

``shift_mode`` with the assertion of ``b57b560`` planted in a copy of the
RTL (``make bench-shift-fault``, its capture form), in Verilator::

   [120899000] %Error: ctp_sequencer.sv:207: Assertion failed in ctp_tb.dut.u_tile0.u_sequencer.shadow_load_only: 'assert' failed.
   FAIL  test=shift_mode

and in the simulator, which goes on after a failed assertion::

   ERROR: rtl/ctp_sequencer.sv:207: [ProcAssertFail] concurrent assertion failed
          Time: 120898750  Scope: ctp_tb.dut.u_tile0.u_sequencer.shadow_load_only
   capture after shift: one clk edge in shift, then 4 with scan_en 0, test_mode 0, rst_n 1
   ERROR: rtl/ctp_sequencer.sv:207: [ProcAssertFail] concurrent assertion failed
          Time: 190246250  Scope: ctp_tb.dut.u_tile0.u_sequencer.shadow_load_only
   capture after shift: one clk edge in shift, then 4 with scan_en 0, test_mode 1, rst_n 1
   BENCH PASS

Both failures stand at the first ``clk`` edge with ``scan_en`` low, in all
four tiles, once for each capture; the simulator exits with status 1,
which ``tb/run.sh`` counts as a failure. The same run on ``b57b560``'s RTL
itself failed the same way before the mend. On ``99889ae`` it passes in
both::

   capture after shift: one clk edge in shift, then 4 with scan_en 0, test_mode 0, rst_n 1
   func after a capture in func: 30 records, 18 accepts, 18 read out
   capture after shift: one clk edge in shift, then 4 with scan_en 0, test_mode 1, rst_n 1
   func after a capture with test_mode 1: 30 records, 18 accepts, 18 read out
   BENCH PASS

``make bench-shift-fault`` failed, as it must, with the bench of
``b57b560``, which has no capture: "shift_mode passed in verilator on the
planted capture RTL".

A probe outside the project's runs, in a scratch copy of the bench, added
six rounds of a long random shift on ``clk`` (300 to 485 edges) followed
by 40 capture edges with the resets released, then 100 to 105 shift edges
on ``ring_clk`` followed by 20 ``ring_clk`` edges and 40 ``clk`` edges
with ``scan_en`` low, ``test_mode`` 0 or 1 and ``ring_shift`` and
``ring_update`` set by round. No assertion fired in Verilator or in the
simulator, and ``func`` after the reset gave its records. It is not part
of the bench.

CI (``.ci/run``) passed on a fresh clone of ``99889ae`` with an empty
home folder, 13 of 13 in 13 minutes, ``bench-shift`` (94 s) and
``bench-shift-fault`` (177 s, four runs) among them.

Not run here: the layout study (R23, on the same layouts), the typical
corner at gate level, ``shift_mode`` at gate level (the harness holds
``clk`` at its functional period), the bench at column counts other than
seven, and the tile alone and the drills at gate level.
