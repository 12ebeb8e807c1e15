R18: release 1.3
================

``make signoff`` ran at commit ``7cf87ec`` in a checkout of its own, with
an empty ``build/`` and an empty home folder, and an environment of the
search path, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` alone. It built
both levels from the RTL to GDS, then ran the gate-level runs beside the
sign-off command on the tile and the top, both levels again at the release
bars and the two metal-only drills, and last the project's own checks, the
hand-off views and the what-if runs of their read-backs. It ended with exit
status 0 in 7,179 s (120 minutes).

::

   SIGNOFF PASS ctp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS ctp_core: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ctp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults     (--release)
   SIGNOFF PASS ctp_core: 31 passed; not applicable: frozen, rebuilt, faults                     (--release)
   SIGNOFF PASS ctp_tile-halo_pass: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS ctp_core-frame_flag: 32 passed; not applicable: rebuilt, faults
   gls took 4591 s
   gls: 28 passed, 0 failed
   gls-excuse-fault: the planted removal violation was refused, as it must be
   gls-guard-fault: the run with u_sort.start_line forced high failed, as it must
   gls-release-fault: the run with unplaced releases failed the release checks, as it must
   flat timing: func slow: setup 0.704 ns (total 0.000), hold 0.204 ns (total 0.000), 0 unannotated drivers
   flat timing: func fast: setup 3.008 ns (total 0.000), hold 0.080 ns (total 0.000), 0 unannotated drivers
   SCAN PASS
   XPROP PASS: 1370 samples, 0 unknown
   VDD         0.0578    0.0569  0.1147    3.00
   VSS         0.0622    0.0623  0.1246    3.00
   spare reach failed on the tile without group 8, as it must
   rst_n: latest at an output 6.128 ns (result_data[38]), bound 6.800 ns       (slow)
   rst_n: latest at an output 2.404 ns (result_data[38]), bound 6.800 ns       (fast)
   reset path failed with a bound of 5.0 ns, as it must
   own checks passed
   manifest: build/handoff/MANIFEST.txt, 24 views      (made at 7cf87ec, clean)
   dependency probe: 178 inputs of 24 read-backs, 178 rerun, 0 missed

The layouts did not change. The GDS, the netlist and the SPEF of the three
corners of both levels hash as in the release run of 1.2 (R16), and the
sign-off figures are those of 1.2: setup +1.169 and +0.713 ns at the slow
corner, hold +0.069 and +0.094 ns at the fast one, power 14.96 and 88.95
mW.

::

   f9a69d9424b4af911a7471c2ba0ea2ffe3ac60b343c6299cc6df301dc884040d  ctp_tile/final.gds
   5e956fc1b3a6007d6cbee2cd466987c833e63742010621dbe9d77d0eec4f05d6  ctp_tile/final.v
   7f3e8fd75a943f1aac03726f393aa57959d9370217619d6ab2c417e861340774  ctp_tile/final_slow.spef
   3cbabec9302d1b459661f53788adf595c4e7ad20440f53018df114d04f9eed85  ctp_tile/final_typ.spef
   45fe2eea3ed82d9e51e742c9526da2b207da4da89c92f91fd038aca9005a9abe  ctp_tile/final_fast.spef
   3ba139632456253d60d81e2afe23cc8423decb4b504d41782a3037345778a693  ctp_core/final.gds
   37bcae15e4e7ae72102f0507481bd3471e1ea02c1d781fcfc27d4ce8a5dfa442  ctp_core/final.v
   3ea8c687d771a7986af7234d485c7866aa238979c7fd12d9817f26792cfb88d6  ctp_core/final_slow.spef
   861e3a26d1fc2eb4b9d6f146a54ae5b3c8fe6b86c6f88140dfa1ca370ade8cbd  ctp_core/final_typ.spef
   55a9ed997a1587c6733dd69d166d0e933a02d7f785b5d3bb2a07a998e82966a5  ctp_core/final_fast.spef

All 28 gate-level runs passed: the bench's twelve runs, the scan flush and
the ring run at both corners. The reset rules excused 3,601 violations,
2,440 by "reset low", 53 by "reset falls" and 1,108 by "unreset window",
and refused none. The checks document lists each run with its time and
counts. The two ``commit_reset`` runs were the longest, 2,916 and 2,908 s,
so ``make gls`` took 4,591 s beside the sign-off runs, against 2,479 s for
seven runs a corner in R16.

Release 1.2 stays buildable: ``make tile core`` in a checkout of
``112b7dd`` with an empty build folder ended without error in 4.6 minutes,
and its GDS of both levels and its top netlist hash as above.

CI (``.ci/run``) passed on a fresh clone of ``7cf87ec`` with an empty home
folder, 11 checks of 11 in 9 minutes 56 seconds. The mutant scores of both
benches, from CI's front checks, are those of 1.2: top 29 of 30 and 18 of
20, tile 26 of 30 and 18 of 20.

The commits after ``7cf87ec`` change documents, run records and the usage
text of ``scripts/gls/excuse.py``. Three more remove repeated work without
changing a result: ``scripts/gls/prepare.py`` reads each netlist module
once (its seven outputs compared equal to R18's), ``mk/gls.mk`` gives the
simulator's command from one macro (the expanded recipes of every run and
fault target compared equal), and ``scripts/reset_path.tcl`` (both corners'
reports and arrivals compared equal, and ``reset-path-fault`` still fails).
