R15: gate-level runs with the layout's delays
=============================================

``make gls`` ran on the layouts of R14 (spare cells and a diode at every
input), in 2,533 s, two simulations at a time, while other jobs loaded the
machine. The timer wrote the SDF of both levels read flat, with the four
tiles, and the clocks' mean arrivals at the registers, which the harness
counts the port budgets from:

::

   gls sdf: clock func clk 0 0 clk 7.5000 2.0178        (slow)
   gls sdf: clock func ring_clk 0 0 ring_clk 50.0000 1.8186
   gls sdf: clock func clk 0 0 clk 7.5000 0.8131        (fast)
   gls sdf: clock func ring_clk 0 0 ring_clk 50.0000 0.7253
   gls prepare: 12 excused registers

The twelve excused registers are the first stages of the five
``ring_commit`` synchronizers and the ``commit_ack`` synchronizer, and both
stages of the three reset synchronizers. Their timing checks alone are left
out of the simulator's SDF.

.. list-table::
   :header-rows: 1

   * - Run
     - Slow corner
     - Fast corner
   * - ``workload``
     - pass, 46 s
     - pass, 54 s
   * - ``core_reset``
     - fail, 194 s
     - fail, 179 s
   * - ``accept``
     - pass, 1,130 s
     - pass, 1,053 s
   * - ``stall``
     - pass, 544 s
     - pass, 505 s
   * - ``commit``
     - pass, 275 s
     - pass, 287 s
   * - ``scan``
     - pass, 86 s
     - pass, 84 s
   * - ``ring``
     - pass, 57 s
     - pass, 52 s

``core_reset`` fails at both corners as it did on the layouts of 1.1, on
three counts: the bench wants ``result_valid`` and ``readout_valid`` low
1.35 ns after it asserts ``rst_n``, where the routed top takes about 4 ns;
in that cycle the bench drives ``tower_*`` and ``accept_event`` 2.4 ns into
the cycle, 0.9 ns after its drive time, which the harness fails; and the
reset's assertion ripples from the cleared registers to the D pins of
others close to a ``clk`` edge:

::

   GLS ERROR 66201.150 ns: tower_valid changed 2.400 ns after the bench's clk edge, not at its drive time
   ERROR cycle 8827: result_valid 1, readout_valid 1 during the core reset
   slow  $setup  u_sort.part_list[16]$_DFF_P_                        short by 34 ps
   fast  $setup  u_tile2.g_y[4].g_x[3].g_element.u_pe.flag_f$_DFFE_PP_  short by 9 ps
   fast  $setup  u_tile1.u_sequencer.control[0][17]$_DFF_PN0_         short by 20 ps

Of the six violations, two (``u_sequencer.control``, which has a reset) fall
on registers that the reset held at that edge, which the PDK's flip-flop
model checks all the same (the 'tool:' row in ``signoff/pending``). Four
fall on registers without a reset (``part_list``, ``flag_f``,
``u_feeder.partial``), whose content a reset asserted while ``clk`` runs
may leave unsettled. No record of the run showed them. The run stays in as a listed miss at both
corners (``gls-core_reset-slow`` and ``-fast`` in ``signoff/pending``), and
``make gls`` ends as open.

``make gls-fault`` then raised the wires from ``tower_valid`` to one and a
half periods in a copy of the slow SDF. The fault script had expected one
wire at the port, and since 1.2 the net also reaches its input diode, so it
first stopped (``2 wires at tower_valid``). It now raises every wire from
the port, and the workload failed as it must:

::

   ERROR cycle 65: event 0 latency 34 cycles, specified 30 (limit 32)
   ERROR cycle 68: event 0 (workload 0) record mismatch: got 00000731ca0002... expected 000000208c0002...

Not run at gate level: the bench's other seven runs, the typical corner,
and the tile alone with its own bench (see the checks document).
