R14: spare cells and a diode at every input
===========================================

Release 1.2 puts spare cells into both levels for changes in metal alone,
and a diode beside every input of the top. Four layouts of both levels were
built, each judged by the flow's final report and by ``make spare-reach``,
which measures every placed cell's distance to the centre of the nearest
group that holds every kind. The last was signed off at both levels.

The first layout put the groups on a regular grid of about 200 um (24 in
the tile, 62 at the top, where grid points over a macro were moved to the
nearest rows and five groups were added for cells still out of reach). Its
groups held two each of the inverter, NAND2, NOR2 and flip-flop in both
levels, 1,221 spare and tie cells at the top, about 7% of the top's cells.
That is more than the reach needs, because the grid's rows over the spine
and the east block are fixed by the pitch and not by where the cells lie.

The second chose groups from a 50 um grid of candidate places, each time
the place within 140 um of the most cells and ports still out of reach at
global placement. It needed 28 groups in the tile and 60 at the top, but
the check failed at both levels on cells that later steps add or move:

::

   ctp_tile  farthest: clkbuf_leaf_4__01279_ at 165.1 um from group 9, beyond reach: 4
   ctp_core  farthest: hold9511 at 178.9 um from group 19, beyond reach: 44

The clock tree, hold repair and the SRAMs' tie cells land where placement
had no cell. The third layout therefore takes the rows themselves, sampled
every 12.5 um, and the ports as the points to reach, and leaves out rows
narrower than a group (the 20 um channels between the tiles, where no group
fits and placement puts no cell). The top then needs 78 groups, which hold
one cell of each kind, and the tile 29. The fourth layout adds the diode at
every input of the top in the ECO stage.

.. list-table::
   :header-rows: 1

   * - Layout
     - Tile groups
     - Top groups
     - Farthest cell (um)
     - Tile setup / hold (ns)
     - Top setup / hold (ns)
   * - grid of 200 um
     - 24
     - 67
     - 125.1, 136.6
     - +1.026 / +0.069
     - +0.788 / +0.085
   * - cells at placement
     - 28
     - 60
     - 165.1, 178.9 (failed)
     - +0.878 / +0.092
     - +0.738 / +0.093
   * - rows
     - 29
     - 78
     - 137.2, 136.4
     - +1.165 / +0.080
     - +0.910 / +0.107
   * - rows and input diodes
     - 29
     - 78
     - 137.2, 136.4
     - +1.165 / +0.080
     - +0.704 / +0.107

Slack figures are the flow's final report at the slow (setup) and fast
(hold) corners. With the 262 input diodes the top's setup at the flow's
report fell from +0.910 to +0.704 ns, on an SRAM read path
(``u_latency_buffer.read_data``) that the ECO stage repairs up to its
margin of 0.7 ns.

The fourth layout was signed off at both levels. Every check passed but
``record``, whose figures had moved, and at the top ``levels``, which reads
the tile's verdict. ``--record`` then renewed the figures from runs of every
group but the decks, on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, 1.1
     - Tile, 1.2
     - Top, 1.1
     - Top, 1.2
   * - Setup, ``func`` slow (ns)
     - +0.836
     - +1.169
     - +0.708
     - +0.713
   * - Hold, fast (ns)
     - +0.080
     - +0.069
     - +0.083
     - +0.094
   * - Placed cells
     - 22,170
     - 22,811
     - 17,157
     - 18,427
   * - Spare cells, with their tie cells
     - -
     - 532
     - -
     - 1,112
   * - Cell area (um2)
     - 427,233
     - 439,137
     - 294,092
     - 311,151
   * - Utilization, with and without the spares
     - 58.3%
     - 59.9%, 58.8%
     - 18.4%
     - 19.4%, 18.5%
   * - Power (mW)
     - 13.81
     - 14.96
     - 83.23
     - 88.95

The tile holds 68 spare flip-flops and 348 spare gates and diodes, 2.3% of
its 17,671 logic cells; the top 98 flip-flops and 702 gates and diodes, 4.7%
of its 17,067 placed cells without fill. The chains count the spare
flip-flops, and the floorplan check and the scan flush passed with them.

The top's setup slack moved little (+0.713 ns, on the SRAM read path), while
the tile's rose by 0.33 ns as its cells were placed anew around the groups.
The power rose by 1.2 mW in each tile and 5.7 mW at the top. The spare
flip-flops are clocked like the others, but how the rise splits between
them, the clock tree and the rest was not measured. Flat timing across the tile boundary, on the
hand-off constraints, reads +0.704 ns of setup at the slow corner and
+0.080 ns of hold at the fast corner.

Checks that were seen failing on a bad input:

::

   spare reach on the tile without group 8:   beyond reach: 267, spare reach: FAIL
   equivalence job with an unread register:    unread registers: FAIL planted_unread is read by nothing but the scan chain
   LEF read-back of the 1.1 top:               read back: 240 antenna faults on the inputs of ctp_core (tower_valid has no diffusion area, ...)

The equivalence job of the tile, as configured before, passed both the tile
with spares and a copy with a planted register that nothing reads, so it
did not judge unread registers at all. Its new rule lists them and lets off
only the spare flip-flops by name.

One fault was found on the way. The parasitic annotation check asked for
the loads of a spare gate's open output, which has no net, and the SPEF
read-back of the top took the timer's 624 warnings about it for a failure.
The check now counts such a pin as a driver without loads.
