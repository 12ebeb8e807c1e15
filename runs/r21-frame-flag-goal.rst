R21: the frame_flag drill under its goal of no added cell
=========================================================

Release 1.4's run R20 signed the ``frame_flag`` drill off with its goal
``cells_added`` raised from 0 to 1, since the sign-off command counts the
spare tie-high cell that opens the drill's clock gate as added: the cell's
output is open in the base layout, and a cell with no connected pin in the
start counts as added once it is connected. Raising the goal loosened the
drill's own check, so the goal is back at 0 and the miss stands as the row
``ctp_core-frame_flag:goals:cells_added`` in ``signoff/pending``.

``signoff run eco/frame_flag/ctp_core.toml -j 14 --out
build/signoff/eco_frame_flag_open`` on the layouts of R19 and R20, with
the drill's patch made by ``make eco-metal ECO=frame_flag``::

   PASS  frozen       3 of 3 items passed
   OPEN  goals        7 of 8 items passed
           fail cells_added: 1 (at most 0) [open: ... the row of signoff/pending]
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN ctp_core-frame_flag (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults

Every other check of the drill passed as in R20. The frozen check's
``base_layers`` passed, which holds every cell of the base with its place,
fill included, and the base and the change hold the same 108,545
instances, so the change placed no cell. A named net on each spare
tie-high cell's output in the base layout would give the cell its
connection in the start and keep the goal at 0; that changes the layout of
both levels and was not made here.
