Checks of the project's own
===========================

The installed ``signoff`` command judges both levels. The project adds only
the checks that the command does not make, and each of them was seen to
fail once on a bad input before it was trusted. ``make ci`` runs all of
them at every landing.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - What it holds
     - Seen to fail on
   * - Model self-checks (``make model-check``)
     - The default program against a direct computation at 6 to 10
       columns, the review's cases, record widths, ring packing, and the
       committed case files against a fresh run of the model.
     - Five corrupted default programs, a flipped bit in a copy of
       ``records_b.hex``, a line that is not hex, a missing file, and a
       model with a broken compare (31 passed, 7 failed).
   * - Size checks (``make elaborate-columns``)
     - ``ctp_core`` elaborates at 6 to 10 columns with its checks that
       beats, code beats, positions, total Et, SRAM words and result beats
       hold their fields.
     - A package whose total Et is one bit short.
   * - Bench
     - Every record and readout word against the model, the latency of
       every event, the handshake rules, the reset and commit behaviour
       (see the bench's runs in ``design.json``).
     - A flipped record bit in one case file, and an expected latency moved
       by one cycle, in a scratch copy.
   * - Flow checks in the placement stage
     - No unconstrained endpoint, no constraint that matches nothing, every
       macro inside the core, on the grid and clear of the others, every
       supply pin on a net that reaches the grid.
     - A constraint file without the ``code_*`` output delays (106 untimed
       endpoints), one with ``cfg_apply`` misspelled, an SRAM moved onto
       another and a tile moved outside the core, an opened VDD pin and a
       grid without its Metal4 straps.
   * - Floorplan and scan targets (``make floorplan-tile``)
     - Tile utilization, pin edges, orientations, channel, halos, routing
       layers, every flip-flop a scan flip-flop on exactly one chain of its
       clock.
     - ``cfg_apply`` moved to the north edge, ``u_tile2`` turned to R0, and
       a missing layout file.
   * - Equivalence of the placed tile (``make equivalence-tile``)
     - The tile's netlist after placement and scan stitching against its
       RTL, with the scan inputs held and the scan outputs taken off.
     - One ``nand2`` of the netlist replaced by a ``nor2``.
