R05: first whole sign-off of the tile
=====================================

``signoff run signoff/ctp_tile.toml`` ran on the routed tile of R04 (commit
``a5dbbb8``, layout unchanged since ``77769e8``) in 11 minutes at 8 jobs.
It ended ``SIGNOFF OPEN``: 26 checks passed and the mutant score stayed open
on the pending list.

::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          9 of 9 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught
   SIGNOFF OPEN ctp_tile (not signed off): 26 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, ``func`` / ``shift``
     - +0.782 / +1.477 ns
   * - Hold slack, fast corner
     - +0.077 ns
   * - Clock latency and skew (``clk``, slow)
     - 1.595 ns, 0.409 ns
   * - Port registers from the mean arrival
     - 0.193 ns
   * - Placed cells, cell area, utilization
     - 22,586, 427,683 um2, 58.4%
   * - Power on the workload, IR drop
     - 11.59 mW, 0.056% (0.67 mV)
   * - Lines, branches
     - 100%, 100%
   * - Mutants, all / control
     - 24 of 30 / 18 of 20

A first run, before this one, failed ``structure`` on the tile's unread
``test_mode``, which the tile does not use since its resets are released
at the top. The port is now listed under ``[[allow]]`` with that reason.

The mutant score is the open item. Six survivors remain. Five are lost
resets on control and port registers whose input during the released
reset is their reset value, and one is a threshold bit that is always
sampled at the same distance from its load. The tile is tested in place
by the top's bench, through the top's two-stage reset synchronizer, so
no test at the top's ports can provoke them. A bench of the tile's own,
driving single-edge resets straight into it, has not been written.
