R09: event number in the buffered record, six directed cases
=============================================================

A second reading of the plan gave six cases (DR10 to DR15 in the design
review). Each now has a directed test, run on the design as it stood. Five
passed without a change to the design: the queue head is checked in every
cycle of a readout stall, the core reset clears ``ring_commit`` at once and
at power-up, a tile that switches at a load takes step 1 from its ring
segment, and a load wins over a step-16 write of ``R0`` or ``R1``. The
sixth was a real gap: a readout record named its event only by the 2-bit
tag, so after a dropped accept the reader could not match records to
accepts. The latency buffer now stores the 12-bit event number in the top
bits of the last word (bits 159:148), which were zero padding. The top
changed by 12 flip-flops, and the tile not at all.

Directed tests added: bench runs ``+test=stall`` (accepts held through 4,159
to 4,381 records, all dropped) and ``+test=commit_reset`` (142 short core
resets swept across a commit), configuration D in ``+test=switch``, the
RTL-only power-up bench, and a stall of 4,106 records in the accept unit
bench. A scratch sequencer that fetches step 1 from the shadow store at a
switch fails ``+test=switch``, and a scratch ``ctp_accept`` that checks the
window only at the read fails the unit bench.

Both levels were rebuilt by ``make signoff`` in a checkout of ``999bc78``.
The tile's layout is that of R08. The first top run failed only the record
check (``excepted_endpoints 1826, recorded as 1818``), since the extra
flip-flops changed the timed endpoints. The top's figures were recorded
from the same build, and the top's full run was then repeated.

::

   SIGNOFF PASS ctp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   FAIL  record       18 of 19 items passed, 0 s
   SIGNOFF FAIL ctp_core (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   (figures recorded with --record on the same build)
   PASS  drc          3 of 3 items passed, 1140 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ctp_core: 31 passed; not applicable: frozen, rebuilt, faults

The own checks then passed on the same layouts (``make own-checks``, 13
minutes):

::

   flat timing: func slow: setup 0.719 ns (total 0.000), hold 0.019 ns (total 0.000), 0 unannotated drivers
   SCAN PASS
   XPROP PASS: 1370 samples, 0 unknown
   VDD         0.0555    0.0526  0.1081    3.00
   VSS         0.0467    0.0479  0.0946    3.00
   antenna strict: 31 rules, 0 violations
   own checks passed

The flat hold figure of 0.019 ns belongs to an input port path
(``tower_data`` to the feeder), whose budget the flat reading counts from
the mean clock arrival over all registers. Sign-off's own hold figure for
the top is 0.089 ns.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - R08
     - R09
   * - Setup slack, slow corner, ``func``
     - +0.605 ns
     - +0.693 ns
   * - Hold slack, fast corner
     - +0.097 ns
     - +0.089 ns
   * - Setup slack, ``shift``
     - +2.392 ns
     - +1.813 ns
   * - Placed cells
     - 17,781
     - 17,840
   * - Synthesized cells, all levels
     - 81,832
     - 81,847
   * - Timed endpoints
     - 13,553
     - 13,581
   * - IR drop, VDD
     - 0.052%
     - 0.053%
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The stricter antenna deck was run on the top's GDS for the first time (own
check ``antenna-strict``). It found no violation in 14 minutes, and 674 on
a copy without the top's 1,337 antenna diodes.

The tile's mutant score by the top's bench alone, which is what binds at a
release, stays at 80% (24 of 30). The survivors are three control
registers whose input during reset is the reset value, and a threshold bit
sampled at a fixed distance from its load. No test is known that reaches
them.

The whole sign-off was then repeated by ``make signoff`` in a checkout of
commit ``36763d7`` with an empty ``build/`` and an empty home folder. It
built both levels to GDS, gave ``SIGNOFF PASS ctp_tile: 28 passed`` and
``SIGNOFF PASS ctp_core: 31 passed`` with the recorded figures, and ended
with ``own checks passed`` (strict antenna deck included), in 43 minutes and
36 seconds.
