R24: release 1.5
================

``make signoff`` ran at commit ``dcb4b66`` in a clone of its own, with an
empty ``build/`` and an empty home folder, from 23:35:52 UTC. It built both
levels from the RTL to GDS, ran the sign-off command on the tile and the
top, then side by side both levels again at the release bars, the
gate-level runs and the metal-only drills. The first drill, ``halo_pass``,
failed its crossings check: its configuration still held the crossing from
``ring_commit`` into the tile segment's clear, an entry that R22 had taken
out of the tile's own configuration with the clear that read it, and that
now matched nothing. The drills stopped there, so ``make signoff`` ended
with an error once the gate-level runs had finished, and did not reach the
project's own checks, the hand-off views or the what-if runs.

Commit ``af51d2c`` takes the entry out of the drill's configuration and
changes nothing else. The same checkout was brought to it, and the steps
that ``make signoff`` had not run were run there in its order:
``make eco-drills`` (both drills and the stage's wrong-reset refusal), then
``make own-checks``, ``make handoff`` and ``make handoff-dependencies``.
The levels, their sign-off at both bars and the gate-level runs are those
of the first part: the drill's configuration is read by the drill's
sign-off alone. So ``make signoff`` was not run whole at the release
commit ``af51d2c``; every one of its steps was run on one build of it.

::

   SIGNOFF PASS ctp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS ctp_core: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ctp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults     (--release)
   SIGNOFF PASS ctp_core: 31 passed; not applicable: frozen, rebuilt, faults                     (--release)
   SIGNOFF FAIL ctp_tile-halo_pass (not signed off): 29 passed; failed: crossings                (dcb4b66)
     fail other/ring_commit: ring_commit, u_ring.segment, u_ring.u_segment_gate.u_gate: matches no crossing ...
   SIGNOFF PASS ctp_tile-halo_pass: 30 passed; not applicable: macros, rebuilt, levels, faults   (af51d2c)
   SIGNOFF PASS ctp_core-frame_flag: 32 passed; not applicable: rebuilt, faults                (af51d2c)
   eco_patch: u_config.frame_seen: 79 free spare flip-flops have its clock, none of them its reset
   eco-fault: frame_flag with frame_seen on the ring reset was refused, as it must be
   gls took 7040 s
   gls: 36 passed, 0 failed
   gls-excuse-fault: the planted removal violation was refused, as it must be
   gls-guard-fault: the run with u_sort.start_line forced high failed, as it must
   gls-release-fault: the run with unplaced releases failed the release checks, as it must
   flat timing: func slow: setup 0.856 ns (total 0.000), hold 0.266 ns (total 0.000), 0 unannotated drivers
   flat timing: func fast: setup 2.993 ns (total 0.000), hold 0.088 ns (total 0.000), 0 unannotated drivers
   SCAN PASS
   XPROP PASS: 1370 samples, 0 unknown
   rail      ctp_tile  ctp_core     sum   limit
   VDD         0.0605    0.0538  0.1143    3.00
   VSS         0.0655    0.0537  0.1192    3.00
   clock insertion: 4 of 4 means within 0.10 ns of the base
   clock-insertion-fault: the check failed on a base 0.15 ns early, as it must
   farthest: tie_group_354 at 137.6 um from group 7          (ctp_tile)
   farthest: ANTENNA_25 at 141.2 um from group 5             (ctp_core)
   spare reach failed on the tile without group 8, as it must
   rst_n: latest at an output 6.358 ns (scan_out[16]), bound 6.800 ns      (slow)
   ring_rst_n: latest at an output 3.504 ns (ring_out), bound 6.800 ns     (slow)
   rst_n: latest at an output 2.469 ns (scan_out[16]), bound 6.800 ns      (fast)
   ring_rst_n: latest at an output 1.305 ns (ring_out), bound 6.800 ns     (fast)
   reset path failed with a bound of 5.0 ns, as it must
   own checks passed
   manifest: build/handoff/MANIFEST.txt, 24 views
   dependency probe: 174 inputs of 24 read-backs, 174 rerun, 0 missed

The layouts are those of R22 (tile) and R23 (top) byte for byte:

::

   256804391385ad4547c1246d9e37b6d7110f2d4c3d2bac7e2cc27548d89d7446  ctp_tile/final.gds
   df150ecf23b6c23d2aa7315c5200526f707b0d20bafe643ffde1fd353e7e790e  ctp_tile/final.v
   c1f3e264c9313a68fa68f16fc8ee89574df92be44314598e8705b67058611988  ctp_tile/final_slow.spef
   0cba3e11a1f400de82189f45fe9c30ac8f1f2ff03ca63beba13b18787c0ae399  ctp_tile/final_typ.spef
   852c49daa377644a9572d21b40939286dfa36514bc76d407bce34b63f8f449bb  ctp_tile/final_fast.spef
   8d2bc82dd745cd9a77c181b807ffc1092132c2f02a00b0daf3d6208c1142be32  ctp_core/final.gds
   ea39291c2d6b608700a499c96ca59a63c8ebe675a914dbeb9b7ec67f9759a466  ctp_core/final.v
   c402a13500f09c41f5072c3a747c40717515a3da1b8e0f7be4996a0a65ce8264  ctp_core/final_slow.spef
   69cfd5e25426aab591410940ba5dd9ecbed1ef946662e6dd906678ab85693b0a  ctp_core/final_typ.spef
   f55fc5120cd0e2aeedb598ae6a272271c90834448ebff6193d62c1b7d8f6a07b  ctp_core/final_fast.spef

The record check of each level and drill compared its figures with
``runs/signoff.csv`` (R22 for the tile and ``halo_pass``, R23 for the top
and ``frame_flag``) and passed. Both drills met their goals of 0 cells
added, removed, resized and moved. The power check took each tile at the
14.176 mW of its own run, and the top with its four tiles came to 84.043
mW, the figure of the pending row ``power-target``.

All 36 gate-level runs passed, 18 at each corner: the bench's twelve, the
scan flush, the ring run and the four race runs. The reset rules excused
3,216 violations, 2,121 by "reset low", 87 by "reset falls" and 1,008 by
"unreset window", and refused none. The longest run was ``commit_reset``
at the fast corner, 3,101 s of the harness's 3,600 s time-out, with CI and
the drills beside it (2,683 s at the slow corner). The race runs' trials
and figures are in ``doc/checks.rst``.

The reset path's latest output at the slow corner is ``scan_out[16]`` at
6.358 ns, within the bound of 6.8 ns; 1.4's was ``ring_out`` at 5.778 ns.

CI (``.ci/run``) passed on fresh clones of ``dcb4b66`` (11 of 11, beside the
first part of this run) and of ``af51d2c`` (11 of 11 in 17 minutes, beside
the second), each with an empty home folder.

Not run here: the layout study (R23, on the same layouts), the typical
corner at gate level, the tile alone and the drills at gate level.

After this run, ``c340808`` gave the clock tree script's full-drive sizing
of the trunk the trunk cut's own walk in place of a second one, and
``71da2e5`` made ``clock-insertion-fault`` count only the failure on the
four moved means. Both levels rebuilt at ``c340808`` to the hashes above,
and ``clock-insertion`` and its fault run passed there.
