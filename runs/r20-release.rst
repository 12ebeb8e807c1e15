R20: release 1.4
================

``make signoff`` ran at commit ``61f16ef`` in a checkout of its own, with
an empty ``build/`` and an empty home folder, and an environment of the
search path, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` alone. It built
both levels from the RTL to GDS, then ran the gate-level runs beside the
sign-off command on the tile and the top, both levels again at the release
bars and the two metal-only drills, and last the project's own checks, the
hand-off views and the what-if runs of their read-backs. It ended with exit
status 0 in 7,567 s (126 minutes).

::

   SIGNOFF PASS ctp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS ctp_core: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ctp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults     (--release)
   SIGNOFF PASS ctp_core: 31 passed; not applicable: frozen, rebuilt, faults                     (--release)
   SIGNOFF PASS ctp_tile-halo_pass: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS ctp_core-frame_flag: 32 passed; not applicable: rebuilt, faults
   gls took 4824 s
   gls: 28 passed, 0 failed
   gls-excuse-fault: the planted removal violation was refused, as it must be
   gls-guard-fault: the run with u_sort.start_line forced high failed, as it must
   gls-release-fault: the run with unplaced releases failed the release checks, as it must
   flat timing: func slow: setup 0.594 ns (total 0.000), hold 0.155 ns (total 0.000), 0 unannotated drivers
   flat timing: func fast: setup 3.002 ns (total 0.000), hold 0.028 ns (total 0.000), 0 unannotated drivers
   SCAN PASS
   XPROP PASS: 1370 samples, 0 unknown
   rail      ctp_tile  ctp_core     sum   limit
   VDD         0.0425    0.0731  0.1156    3.00
   VSS         0.0813    0.0575  0.1388    3.00
   spare reach failed on the tile without group 8, as it must
   spare reach failed on the tile without the ring spares' clock, as it must
   rst_n: latest at an output 5.778 ns (ring_out), bound 6.800 ns       (slow)
   rst_n: latest at an output 2.066 ns (ring_out), bound 6.800 ns       (fast)
   reset path failed with a bound of 5.0 ns, as it must
   own checks passed
   manifest: build/handoff/MANIFEST.txt, 24 views
   dependency probe: 174 inputs of 24 read-backs, 174 rerun, 0 missed

The record check of each level and drill compared its figures with those
of R19 and passed (19 of 19 items at the top). The frame_flag drill passed
its goals with ``cells_added`` at most 1 (``eco/frame_flag/README.rst``).
That goal was put back to 0 after this run, and the drill is open under it
(R21).
The power check took each tile at the 14.34 mW of its own run, and the top
with its four tiles came to 84.301 mW, the figure of the pending row
``power-target``, which no check of the sign-off command judges. The
design is signed off at both levels and both bars; the project's power
target is missed and listed.

The layouts are those of R19 byte for byte:

::

   48031b1c5a9a67c267a4ddf04c8d9e0dc1932b1b48c8658b35d041d916d741f1  ctp_tile/final.gds
   64d226614996c91da6d09067bcdb73d5ef29f205f0e9b1a667490395775b9b55  ctp_tile/final.v
   4d29999f5bc665277908dd8131bb3191f863e56ee9054cbd9f05778891d071b9  ctp_tile/final_slow.spef
   bb088b5b8254f579774a47f52cadd2e41cc6ab915898fe43137454357dac5f8d  ctp_tile/final_typ.spef
   a155d03f0b3b78ab6f261514737a65b7fcdabce3532aa1f61351eee56b7d69bc  ctp_tile/final_fast.spef
   b78082f25a11aa955d5c72b4a0abdb92d9161a22f0c9d7cb4b5eaef0a3528050  ctp_core/final.gds
   d699fb75f6e0a6738897e7832421c746790f41b420fed051ee902c29d9a7057f  ctp_core/final.v
   0b5fc33e47c78881aa41726f9fb76880b11a31822b77ccdcf96e6617dd9f4dfa  ctp_core/final_slow.spef
   a9d59aa078dccde94d3d59077a3255b5fc38ccfbf1cbda4c28095f8946864f95  ctp_core/final_typ.spef
   1332357d6004374c208c4361883aeb2ae054156468c168fb714133f18506ab12  ctp_core/final_fast.spef

All 28 gate-level runs passed: the bench's twelve runs, the scan flush and
the ring run at both corners. The reset rules excused 2,933 violations,
2,301 by "reset low", 30 by "reset falls" and 602 by "unreset window", and
refused none; the checks document lists each run with its time and counts.
The slow ``commit_reset`` run was the longest, 3,365 s. The harness timed
the ports from the timer's mean arrivals: ``clk`` 1.9728 and 0.8027 ns,
``ring_clk`` 1.8125 and 0.7387 ns at the slow and fast corners. The
gate-level harness and its reset groups changed in 1.4 only by the names of
the new registers and gates in ``tb/gls/reset_groups.tsv``; the three runs
that must fail failed.

``make power-classes`` on this run's sign-off tables gives the figures of
R19 class for class: ``4 x 14.340 + 26.941 = 84.301 mW``.

CI (``.ci/run``) passed on a fresh clone of ``61f16ef`` with an empty home
folder, 11 checks of 11 in 813 s, beside this run.

Not run here: the layout study (R19, on the same layouts), the typical
corner at gate level, the tile alone and the drills at gate level.
