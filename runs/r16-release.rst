R16: release 1.2
================

``make signoff`` ran at commit ``112b7dd`` in a checkout of its own, with
an empty ``build/`` and an empty home folder, and an environment of the
search path, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` alone. It built
both levels from the RTL to GDS, byte for byte as in R14, ran the sign-off
command on the tile and then on the top, then three jobs side by side (both
levels again at the release bars, the gate-level runs, and the two
metal-only drills, each built on its level's routed database and signed off
under its own configuration), and last the project's own checks, the
hand-off views and the what-if runs of their read-backs. It ended with exit
status 0 in 113 minutes.

::

   SIGNOFF PASS ctp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS ctp_core: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ctp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults     (--release)
   SIGNOFF PASS ctp_core: 31 passed; not applicable: frozen, rebuilt, faults                     (--release)
   SIGNOFF PASS ctp_tile-halo_pass: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS ctp_core-frame_flag: 32 passed; not applicable: rebuilt, faults
   gls took 2479 s
   gls: 12 passed, 2 failed
   gls: core_reset at the slow corner failed, a miss listed in signoff/pending
   gls: core_reset at the fast corner failed, a miss listed in signoff/pending
   gls: OPEN, every failed run is a listed miss
   flat timing: func slow: setup 0.704 ns (total 0.000), hold 0.204 ns (total 0.000), 0 unannotated drivers
   flat timing: func fast: setup 3.008 ns (total 0.000), hold 0.080 ns (total 0.000), 0 unannotated drivers
   SCAN PASS
   XPROP PASS: 1370 samples, 0 unknown
   VDD         0.0578    0.0569  0.1147    3.00
   VSS         0.0622    0.0623  0.1246    3.00
   spare reach: PASS   (tile, farthest 137.2 um)
   spare reach: PASS   (top, farthest 136.4 um)
   spare reach failed on the tile without group 8, as it must
   own checks passed
   read back: antennas of 262 inputs, 262 with diffusion area, largest metal ratio 0.0 (none, limit 200), largest cut ratio 0.00 (none, limit 20)
   read back: 1112 spare cells in 78 groups, each with a22oi,buf,diode,flop,inv,mux2,nand2,nor2,o21ai,xnor2, as placed in the layout
   manifest: build/handoff/MANIFEST.txt, 24 views      (made at 112b7dd, clean)
   dependency probe: 178 inputs of 24 read-backs, 178 rerun, 0 missed

The gate-level runs gave the verdicts of R15, with the same timer figures
and the same failures of ``core_reset``; each run took within a few minutes
of R15's. ``make gls`` ended open, since both failed runs are listed in
``signoff/pending``, and ``make signoff`` went on.

The drills are described with their own records in ``eco/``. Each kept
every cell of its base in place (sign-off's ``[frozen]`` check, with
``base_layers``, ``pins`` and ``outline``), and its record check compared
its figures with the rows that the drill's first sign-off wrote.

.. list-table::
   :header-rows: 1

   * - Drill
     - Level
     - Spare cells used
     - Changed register pins, setup and hold
   * - ``halo_pass``
     - tile, gates only
     - 1 a22oi, 2 o21ai, 1 xnor2
     - +1.313 ns, +0.710 ns (7 pins)
   * - ``frame_flag``
     - top
     - 1 flip-flop; 15 mux2, 3 nand2, 1 nor2, 4 buf
     - +3.609 ns, +0.253 ns (17 pins)

CI (``.ci/run``) passed on a fresh clone of ``112b7dd``, with an empty
home folder, 11 checks of 11 in 13 minutes, while the release run loaded
the machine.

Release 1.1 stays buildable from its own commit: ``make tile core`` in a
checkout of ``abf5ccf`` with an empty build folder ended without error, and
its top LEF is the one on which the new LEF read-back was seen failing
(R14).

The commits after ``112b7dd`` change documents, run records, the record
pictures, the picture script (spare cells in a colour of their own), the
gate-level fault script (every wire from its port, R15) and the cell LEF
reader that the spare reach and the unread-register rule now share, and one
procedure that reads the hierarchy flat for the flat timing, the clock report
and the gate-level SDF. The reports and both SDF files came out the same.
