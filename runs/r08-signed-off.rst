R08: both levels signed off
===========================

After R07 the tile's mutant score was the only open item. A bench of the
tile's own (``ctp_tile_tb``, one run, listed as an extra bench of the tile)
now drives the tile's ports directly, which the top's bench cannot do
through the top's reset synchronizer and feeder. It catches two more
mutants: a start beat taken without ``feed_valid``, and a ``ring_commit``
synchronizer stage that keeps its value through a reset that spans no
rising edge, which let an apply in the first edges after that reset
switch the configuration.

Both levels were then brought up to date with ``make tile core`` in a
checkout of commit ``57b551c`` and signed off, the tile first, at 12 jobs.
The layouts are those of R04 and R07.

::

   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ctp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   PASS  levels       1 of 1 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ctp_core: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R08
   * - Tile mutants, all / control
     - 24 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - Tile verdict
     - OPEN
     - PASS
   * - Top verdict
     - OPEN (levels)
     - PASS

Every other figure is that of R07: setup +0.782 ns (tile) and +0.605 ns
(top) at the slow corner, hold +0.077 ns and +0.097 ns at the fast corner,
IR drop 0.056% and 0.052% of VDD, and 81,832 synthesized logic cells in
all levels.

Four mutants of the all-draw survive at the tile: three column control
registers and one gate enable without their reset, whose input during the
reset is the reset value, and a threshold bit that is always sampled at
the same distance from its load. Two of the control draw survive for the
same reason. They are within the bars and no test is known that reaches
them.

Note that the tile's extra bench counts for mutants and coverage but not at
a release, where the top's bench alone gives the tile 80%.

The whole sign-off was then repeated from a fresh clone of commit
``5a5f3d0`` with an empty ``build/`` and an empty home folder: ``make signoff``
built both levels to GDS, gave ``SIGNOFF PASS ctp_tile: 28 passed`` and
``SIGNOFF PASS ctp_core: 31 passed``, and ended with ``own checks passed``,
in 28 minutes and 17 seconds.
