R11: release 1.0
================

``make signoff`` ran at commit ``dd5a85e`` in a checkout of its own, with
an empty ``build/`` and an empty home folder. It built both levels from
the RTL to GDS, ran the sign-off command on the tile and then on the top,
both again at the release bars (``--release``), the project's own checks
and the hand-off views, and ended with exit status 0 in 47 minutes and 32
seconds. The layouts and figures are those of R10, and the record check
compared every recorded figure at both levels.

::

   SIGNOFF PASS ctp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS ctp_core: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ctp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults     (--release)
   SIGNOFF PASS ctp_core: 31 passed; not applicable: frozen, rebuilt, faults                     (--release)
   flat timing: func slow: setup 0.532 ns (total 0.000), hold 0.163 ns (total 0.000), 0 unannotated drivers
   flat timing: func fast: setup 2.927 ns (total 0.000), hold 0.085 ns (total 0.000), 0 unannotated drivers
   SCAN PASS
   XPROP PASS: 1370 samples, 0 unknown
   VDD         0.0449    0.0594  0.1043    3.00
   VSS         0.0437    0.0540  0.0977    3.00
   own checks passed
   manifest: build/handoff/MANIFEST.txt, 22 views      (made at dd5a85e, clean)

CI (``.ci/run``) passed on a fresh clone of ``dd5a85e`` with an empty home
folder, 10 checks of 10 in 8 minutes and 44 seconds.

The commits after ``dd5a85e`` change documents and run records (the known
limits, the R10 record's trials, this record and the release entry), merge
the two drawing scripts' view set-up (the pictures are the same byte for
byte), and give flat timing, the clock report and the SPEF read-back one
reading of the timer's annotation report (the same results on the R11
layouts). The flow and the layouts are unchanged.
