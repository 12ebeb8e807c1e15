R07: whole sign-off of both levels on the final configuration
=============================================================

Both levels were brought up to date with ``make tile core`` in a checkout
of commit ``5149db6`` (stages whose inputs had changed were redone) and
signed off, the tile first (``signoff run`` of each level with
``--record``, 10 jobs). The layouts are those of R04, rebuilt from the same
inputs. The tile ran for 10 minutes and the top for 18.

::

   SIGNOFF OPEN ctp_tile (not signed off): 26 passed; open: mutants
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
   SIGNOFF OPEN ctp_core (not signed off): 29 passed; open: levels
   OPEN  levels       fail ctp_tile: build/signoff/ctp_tile/report.json says OPEN

The top's ``equiv`` and ``rtl`` now pass (6 of 6 each) with tile 0's ring
scan input held in the functional comparison (R06). Every check of the
top passes, and it stays open only because the tile is open. The tile's
open item is its mutant score (R05).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack, slow, ``func`` / ``shift``
     - +0.782 / +1.477 ns
     - +0.605 / +2.392 ns
   * - Hold slack, fast / slow
     - +0.077 / +0.232 ns
     - +0.097 / +0.246 ns
   * - Clock latency, skew, port registers from the mean
     - 1.595, 0.409, 0.193 ns
     - 2.428, 0.170, 0.064 ns
   * - Die
     - 1156.32 x 646.38 um
     - 3162.72 x 1572.48 um
   * - Placed cells, cell area
     - 22,586, 427,683 um2
     - 17,781, 297,286 um2 (and 3,333,398 um2 of SRAMs)
   * - Utilization
     - 58.4%
     - 73.6% including the tiles and SRAMs
   * - Power on the workload, static IR drop (VDD)
     - 11.6 mW, 0.056%
     - 75.1 mW, 0.049%
   * - DRC, LVS, antennas, router markers
     - clean
     - clean
   * - Mutants, all / control
     - 24 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%

Synthesized logic in all levels comes to 81,832 cells (the command's
``all_levels_cells``, buffers and ties aside), against the plan's 84,000.

The project's own checks (``make own-checks``) passed on the same build:
both routed levels meet the floorplan and scan targets, flat timing meets
setup (+0.612 ns) and hold (+0.071 ns) in both modes at both corners with
the paths across the tile boundary at +1.873 ns setup and +0.413 ns hold or
better, all 21 chains flush, no control output is unknown after reset, and
the two levels' IR drops add to 0.104% of VDD and 0.098% of VSS.

Not checked: the stricter antenna deck on the top's GDS, power with glitches
(the workload runs without cell delays), and the IR drop against the
chip's real bumps, since each level is fed over all its power pins.
