Releases
========

1.0
---

Release 1.0 is commit ``dd5a85e``. ``make signoff`` at that commit, from an
empty ``build/`` and an empty home folder, built both levels from the RTL
to GDS and gave ``SIGNOFF PASS`` on ``ctp_tile`` and then on ``ctp_core``,
at the ordinary bars and again at the release bars (``--release``). The
project's own checks passed on the same layouts, and the hand-off views
were built and read back (run R11, ``runs/r11-release.rst``). CI passed on
a fresh clone of the same commit.

What is signed off
~~~~~~~~~~~~~~~~~~

``ctp_core`` at 133.3 MHz with ``ring_clk`` at 20 MHz, in IHP SG13G2, as a
hard macro of 3162.72 x 1572.48 um with four placed copies of ``ctp_tile``
and six SRAMs. Both levels meet every locked limit, the outline goals
among them, in the ``func`` and ``shift`` modes at the slow, typical and
fast corners, and their GDS is clean in the PDK's DRC and LVS decks with
no waiver. The tile is signed off with its own bench, the top with the
top-level bench. The views that chip integration takes are listed, with
their checksums, in ``build/handoff/MANIFEST.txt`` after ``make
handoff``, and described in :doc:`integration`.

What is open, and why
~~~~~~~~~~~~~~~~~~~~~

Nothing is pending. These limits stand:

- Four of the tile's 30 drawn mutants survive its bench, within the bar of
  26. None of them changes the tile's ports, and each was missed by three
  tests aimed at it (R10).
- The placed cells come to 105,045 against the statement's "about
  84,000". The logic is 81,847 cells, and the rest is fanout trees under
  the kit's limit of 8, clock trees, one tie cell for each tied SRAM input
  and hold buffers into the SRAMs (R10).
- The IR drop of each level is computed with its supply fed over all of
  its power pins, and not from the chip's bumps, which are not known here.
- The router's own antenna check reads no gate area from the tile's pins.
  The top's flow takes the nets to repair from OpenROAD's check, which
  reads them, and sign-off judges the result.

What was run, and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run: every check of the sign-off command on both levels, twice (ordinary
and release bars), the bench on the RTL and on both netlists, mutants and
coverage, equivalence and the RTL check of both netlists, crossings,
timing with extracted parasitics at three corners in both modes, power and
static IR drop on the workload, DRC and LVS; the project's own checks
(flat timing across the hierarchy at both corners and in both modes, the
scan flush of all 21 chains, the four-state reset simulation, the summed IR
drop, the clock report, the floorplan and scan targets of the routed
layouts); the read-back of every hand-off view.

Not run: static timing with the chip's own clock tree and port drivers,
IR drop and electromigration from the chip's bumps, timing with
crosstalk, metal fill and its density check (sign-off notes that density
was not checked), and gate-level simulation with timing annotation. The
SRAMs' Liberty has slow, typical and fast views, so no figure rests on a
typical-only model.
