R25: release 1.6
================

``make signoff`` ran whole at commit ``b57b560``, in a clone of its own
with an empty ``build/`` and an empty home folder, from 21:27 UTC, and
ended without error after 60 minutes. It built both levels from the RTL
to GDS, ran the sign-off command on the tile and the top, then side by
side both levels at the release bars, the gate-level runs and the two
metal-only drills, then the project's own checks, the hand-off views and
the what-if runs.

The release disables the RTL's assertions while ``scan_en`` is 1
(``510ece6``) and adds the bench's ``shift_mode`` run. Synthesis reads no
assertion: the synthesized netlists of both levels hash as before the
change, so no layout stage ran again, and every file of both levels
(netlists, DEF, GDS, SPEF) hashes as in a build of ``055cd9a`` made at the
start of this work and as in R24:

::

   256804391385ad4547c1246d9e37b6d7110f2d4c3d2bac7e2cc27548d89d7446  ctp_tile/final.gds
   df150ecf23b6c23d2aa7315c5200526f707b0d20bafe643ffde1fd353e7e790e  ctp_tile/final.v
   2b659477bf97a1f60ef643a0a5895b1f5b61572ec9a5d7f0eb08cfbaa1d8622e  ctp_tile/1_synth.v
   8d2bc82dd745cd9a77c181b807ffc1092132c2f02a00b0daf3d6208c1142be32  ctp_core/final.gds
   ea39291c2d6b608700a499c96ca59a63c8ebe675a914dbeb9b7ec67f9759a466  ctp_core/final.v
   354d0848c5728fa3780410293bc33b552ab0b333c902e8a4b8a7682b637b4330  ctp_core/1_synth.v

The pictures of R24 (``runs/ctp_core.png`` and the tile's) show the same
layouts.

::

   SIGNOFF PASS ctp_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS ctp_core: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS ctp_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults   (--release)
   SIGNOFF PASS ctp_core: 30 passed; not applicable: lock, frozen, rebuilt, faults                   (--release)
   SIGNOFF PASS ctp_tile-halo_pass: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
   SIGNOFF PASS ctp_core-frame_flag: 32 passed; not applicable: rebuilt, faults
   eco-fault: frame_flag with frame_seen on the ring reset was refused, as it must be
   gls took 3297 s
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

The lock check compares the project's limits with the locked limits kept
beside the project, which the clone's folder did not have when the
ordinary and the release runs of both levels and the ``halo_pass`` drill
ran, so it stood not applicable there. Run on its own in the same clone
once they were in reach, it passed for both levels (``signoff lock``:
"0 of 2 locked files are missing or changed"; ``--only lock``: 2 of 2
items at each level), and the ``frame_flag`` drill, which ran after that,
passed it too. Each level's check count is one lower than in R24 for
that reason alone.

Every figure that sign-off records is that of R24: the tile's setup
+1.123 ns and hold +0.067 ns, the top's +0.886 and +0.106 ns, ``shift``
setup +1.348 ns (tile) and +2.095 ns (top), power 84.043 mW for the macro
and 14.176 mW a tile, and the record check of each level and drill passed
against ``runs/signoff.csv``. The top's bench, coverage and mutant checks
now include ``shift_mode`` as an extra bench: coverage 100% of lines and
branches with the exclusion of ``ctp_reset_sync``'s test bypass gone,
mutants 30 of 30 drawn and 19 of 20 control (survivor ``feed_last``, as
before), the tile's 28 of 30 and 18 of 20. The gate-level runs excused
3,216 violations (2,121 "reset low", 87 "reset falls", 1,008 "unreset
window"), as in R24, and refused none. ``shift_mode`` is not among them.

``shift_mode`` on the RTL of ``055cd9a``, in Verilator and in the
simulator::

   %Error: ctp_sequencer.sv:204: Assertion failed in ctp_tb.dut.u_tile0.u_sequencer.shadow_load_only: 'assert' failed.
   FAIL  test=shift_mode

and on ``b57b560``::

   shift on clk: 300 cycles in 15000.0 ns, 0 ring_clk edges, rst_n 1
   shift on ring_clk: 300 cycles in 15000.0 ns, 0 clk edges
   status func after shift: switch_event 30 event_count 30 frame_errors 0 window_drops 0 queue_drops 0
   BENCH PASS

The simulator reports the failure at the second ``clk`` edge of shift for
the change at the first, in all four tiles, and again two edges after
``rst_n`` is released in shift. It prints ``BENCH PASS`` after a failed
concurrent assertion and exits with status 1, which ``tb/run.sh`` counts
as a failure.

CI (``.ci/run``) passed on a fresh clone of ``b57b560`` with an empty home
folder, 13 of 13 in 11 minutes, ``bench-shift`` and ``bench-shift-fault``
among them.

Not run here: the layout study (R23, on the same layouts), the typical
corner at gate level, ``shift_mode`` at gate level (the harness holds
``clk`` at its functional period), and the tile alone and the drills at
gate level.
