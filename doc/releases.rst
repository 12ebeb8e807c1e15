Releases
========

1.1
---

Release 1.1 is commit ``abf5ccf``, the first change to the released
block. ``make signoff`` at that commit, from an empty ``build/`` and an
empty home folder, gave ``SIGNOFF PASS`` on ``ctp_tile`` and then on
``ctp_core`` at the ordinary bars and again at the release bars, the
project's own checks passed, the hand-off views were built and read back,
and the what-if runs showed every read-back depending on every file it
reads (run R13, ``runs/r13-release.rst``). ``make layout-study`` at the same
commit timed the three layouts of the top. CI passed on a fresh clone of
the same commit. Release 1.0 stays buildable from ``dd5a85e``: built there
from an empty build folder, both levels' GDS and DEF equal those of R11
byte for byte.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- The sort's running top list is merged with each beat by rank, one level
  of compares and a one-hot select a lane, instead of four compare-exchange
  stages in series, and the key compare is a tree instead of a chain. This
  is an RTL change after the freeze at ``325fb21``. Its reason is the 1.0
  sign-off setup report, whose worst path was the top-list update (+0.612
  ns, 33 cells, 6.2 ns from clock to D), and the R10 record, which saw that
  path swing from +0.53 to -0.05 ns with changes that never touched the
  sort. Latency, ports and records are unchanged. The change was reviewed
  as the specification asks (DR16).
- The top repairs setup to 0.8 ns and, on the extracted routes, to 0.7 ns,
  instead of 0.05 ns, so that its slack no longer rests on where placement
  puts the deep paths.
- The ECO stage places a diode beside each input whose metal inside the
  level, as the routed abstract gives it, is over the PDK's antenna ratio
  without diffusion area. The LEF read-back fails on such an input.
- Every hand-off read-back depends on the content of all it reads, and
  ``make handoff-dependencies`` shows it. The read-back that seemed skipped
  in R10 had run earlier under ``make flat-timing``.
- The pin tables give each input's antenna allowance for the chip.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Top, at sign-off unless named
     - 1.0
     - 1.1
   * - Worst setup, ``func``, slow corner
     - +0.612 ns, the top-list loop
     - +0.708 ns, the feeder's partial sums
   * - The top-list loop's worst path
     - +0.612 ns, 33 cells, 6.22 ns from clock to D
     - +1.561 ns, 19 cells, 5.33 ns
   * - Worst setup of the three study layouts (kept, input buffers at the
       pins, diodes at the inputs before placement)
     - +0.612, +0.158, +0.560 ns
     - +0.708, +0.811, +0.708 ns
   * - Worst hold, fast corner
     - +0.094 ns
     - +0.083 ns
   * - Inputs over the PDK's antenna ratio without diffusion area
     - 18, up to 695 times the gate area
     - none; 22 inputs with a diode, the rest at most 169
   * - Flat timing, ``func``, setup (slow) and hold (fast)
     - +0.532 ns, +0.085 ns
     - +0.585 ns, +0.085 ns
   * - Synthesized and placed cells
     - 11,464 and 16,365
     - 11,982 and 17,157
   * - Cell area
     - 287,850 um2
     - 294,092 um2
   * - Power on the workload
     - 83.45 mW
     - 83.23 mW
   * - IR drop of both levels, ``VDD`` and ``VSS``
     - 0.104%, 0.098%
     - 0.097%, 0.093%

The tile is unchanged, byte for byte in its layout: setup +0.836 ns, hold
+0.080 ns, 22,170 placed cells, 13.8 mW. The 1.0 figures of the study are
from its RTL and flow rebuilt with the study's variants (R12).

What is open, and why
~~~~~~~~~~~~~~~~~~~~~

Nothing is pending. These limits stand:

- Four of the tile's 30 drawn mutants survive its bench, within the bar of
  26, as in 1.0.
- The placed cells come to 105,837 against the statement's "about
  84,000". The logic is 82,097 cells.
- The IR drop of each level is computed with its supply fed over all of
  its power pins, and not from the chip's bumps.
- The router's own antenna check reads no gate area from the tile's pins,
  so the top's flow takes the nets to repair from OpenROAD's check.
- The padding group of the key compare is seen by no bench (DR16).
- Inputs without diffusion area leave the chip 6.5 um2 (``accept_valid``)
  to 127 um2 of metal before the PDK's ratio, 33 um2 for most, as the pin
  tables give it.

The 1.0 entry's list of open items left out two limits that the README and
the integration notes of 1.0 did carry: seventeen inputs of the top whose
metal inside the macro was over the PDK's antenna ratio, so that the chip
had to place a diode on each, and the sensitivity of the top-list loop's
slack to the top's placement. Both are closed in 1.1.

What was run, and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run: every check of the sign-off command on both levels, at the ordinary
and the release bars; the project's own checks; the read-back of every
hand-off view, with the new antenna check of the LEF; the what-if runs of
the read-back rules; the layout study's three layouts through sign-off's
slack check; the review of the sort change with its scratch comparisons
(outside the project).

Not run: the other sign-off checks on the study's two other layouts, which
do not ship; a decided sequential equivalence of the old and new sort (it
ended undecided, and the bench, the unit bench and the review's
comparisons stand in); and, as in 1.0, timing with the chip's clock tree
and drivers, IR drop and electromigration from the chip's bumps, crosstalk,
metal fill and density, and gate-level simulation with timing annotation.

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
