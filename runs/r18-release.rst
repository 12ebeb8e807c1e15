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

Power by class and unit
-----------------------

``make power-classes``, added after the release, read this run's sign-off
power tables (the ``workload`` run at the typical corner) with the routed
layouts of 1.3. Four tiles of 14.962 mW and the top's 29.096 mW add up to
88.945 mW, the top's sign-off figure. Nothing was left unclassified. The
figures below are the starting point for any power work.

.. list-table::
   :header-rows: 1

   * - Class
     - Tile, cells
     - Tile, mW
     - Top, cells
     - Top, mW
     - Macro, mW
     - Share
   * - Flip-flops, free-running clock
     - 330
     - 2.252
     - 1,541
     - 9.909
     - 18.916
     - 21.3%
   * - Flip-flops, gated clock
     - 3,700
     - 5.594
     - 970
     - 1.031
     - 23.406
     - 26.3%
   * - Clock gates
     - 43
     - 0.154
     - 10
     - 0.028
     - 0.645
     - 0.7%
   * - Clock tree
     - 760
     - 3.328
     - 538
     - 4.727
     - 18.040
     - 20.3%
   * - SRAMs
     - 0
     - 0
     - 6
     - 8.278
     - 8.278
     - 9.3%
   * - Logic
     - 13,494
     - 2.012
     - 8,510
     - 1.734
     - 9.783
     - 11.0%
   * - Repair buffers
     - 2,328
     - 1.164
     - 2,815
     - 2.485
     - 7.141
     - 8.0%
   * - Repair, remapped gates
     - 88
     - 0.019
     - 316
     - 0.067
     - 0.141
     - 0.2%
   * - Hold buffers
     - 165
     - 0.015
     - 507
     - 0.114
     - 0.173
     - 0.2%
   * - Scan enable tree
     - 594
     - 0.000
     - 376
     - 0.000
     - 0.001
     - 0.0%
   * - Port buffers
     - 328
     - 0.077
     - 326
     - 0.248
     - 0.555
     - 0.6%
   * - Tie cells at SRAM pins
     - 0
     - 0
     - 804
     - 0.000
     - 0.000
     - 0.0%
   * - Other tie cells
     - 449
     - 0.000
     - 269
     - 0.000
     - 0.000
     - 0.0%
   * - Spare flip-flops
     - 68
     - 0.347
     - 98
     - 0.476
     - 1.865
     - 2.1%
   * - Other spare cells
     - 464
     - 0.000
     - 1,014
     - 0.000
     - 0.000
     - 0.0%
   * - Antenna diodes
     - 0
     - 0
     - 333
     - 0.000
     - 0.000
     - 0.0%
   * - Fill
     - 29,006
     - 0
     - 91,826
     - 0
     - 0
     - 0
   * - Total (the top also holds the four tiles)
     - 51,817
     - 14.962
     - 110,263
     - 29.096
     - 88.945
     - 100%

Flip-flops, clock gates and the clock trees take 61.0 mW of the 88.9 mW. The largest units
are below. A cell whose name carries no unit, such as the logic that
synthesis flattened, is counted with the unit of most of its loads.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Cells
     - mW
     - Macro, mW
     - Share
   * - ``g_y`` (the element and halo array)
     - tile
     - 15,245
     - 8.403
     - 33.614
     - 37.8%
   * - ``u_sequencer``
     - tile
     - 1,549
     - 2.981
     - 11.925
     - 13.4%
   * - ``u_sort``
     - top
     - 7,199
     - 8.035
     - 8.035
     - 9.0%
   * - ``u_latency_buffer``
     - top
     - 1,929
     - 6.680
     - 6.680
     - 7.5%
   * - ``u_feeder``
     - top
     - 3,369
     - 5.505
     - 5.505
     - 6.2%
   * - ``u_readout``
     - top
     - 1,642
     - 4.984
     - 4.984
     - 5.6%
   * - ``u_output``
     - tile
     - 3,020
     - 1.135
     - 4.539
     - 5.1%
   * - the tile's own registers and glue
     - tile
     - 657
     - 0.851
     - 3.402
     - 3.8%
   * - ``u_input``
     - tile
     - 967
     - 0.789
     - 3.157
     - 3.5%

The largest items:

* The top's 1,541 flip-flops on the free-running ``clk`` take 9.91 mW,
  6.4 uW each, against 1.1 uW for the top's 970 gated ones and
  1.5 uW for the tile's 3,700. The largest banks are
  ``u_feeder.in_data`` (216 flip-flops, 1.59 mW, 0.22 toggles of Q per
  cycle), ``u_sort.part_list`` and ``u_sort.sorted_list`` (126 each, 0.96
  and 0.95 mW), ``u_sort.record_data`` (160, 0.92 mW, 0.045 toggles),
  ``u_sort.top_list`` (126, 0.77 mW), ``u_sort.beat_codes`` (91, 0.57 mW),
  ``u_sort.total_table`` (112, 0.53 mW, 0.011 toggles) and
  ``u_accept.queue`` (96, 0.47 mW, 0.004 toggles).
* The 231 flip-flops of ``u_sequencer.control`` in each tile run on the
  free-running ``clk`` and take 1.67 mW a tile, 6.68 mW in the macro and
  7.2 uW each.
* The ``clk`` tree takes 4.62 mW in 469 cells at the top and 3.30 mW in
  711 cells in each tile, and the ``ring_clk`` tree 0.11 and 0.02 mW. Most
  of it is in one level, 2.56 mW in 212 buffers at the top (level 14 from
  the port) and 2.18 mW in 473 in the tile (level 7).
* The SRAMs take 8.28 mW, the readout FIFO 2.96 mW and each
  latency-buffer SRAM about 1.06 mW.
* Repair buffers take 7.14 mW in the macro.
* The 370 spare flip-flops run on their clocks like the others and take
  1.87 mW, and the leaf buffers that drive spares alone add 0.07 mW a tile
  and 0.15 mW at the top.

The sign-off run's activity comes from a simulation without cell delays,
so glitch power is not in these figures. The units of flattened logic rest
on the vote of its loads and were not checked cell by cell. At the top,
430 cells reach no unit (antenna diodes and the buffers between the ports
and the tiles, such as those of ``scan_in``), together 0.03 uW.
