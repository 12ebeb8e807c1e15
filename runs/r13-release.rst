R13: release 1.1
================

``make signoff`` ran at commit ``abf5ccf`` in a checkout of its own, with
an empty ``build/`` and an empty home folder. It built both levels from
the RTL to GDS, ran the sign-off command on the tile and then on the top,
both again at the release bars (``--release``), the project's own checks,
the hand-off views and the what-if runs of their read-backs, and ended with
exit status 0 in 38 minutes. The layouts are those of R12, and the record
check compared every recorded figure at both levels. ``make layout-study``
then ran in the same checkout, in 5 minutes, and gave the table of R12
again.

::

   SIGNOFF PASS ctp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS ctp_core: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ctp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults     (--release)
   SIGNOFF PASS ctp_core: 31 passed; not applicable: frozen, rebuilt, faults                     (--release)
   flat timing: func slow: setup 0.585 ns (total 0.000), hold 0.182 ns (total 0.000), 0 unannotated drivers
   flat timing: func fast: setup 3.032 ns (total 0.000), hold 0.085 ns (total 0.000), 0 unannotated drivers
   SCAN PASS
   XPROP PASS: 1370 samples, 0 unknown
   VDD         0.0449    0.0525  0.0974    3.00
   VSS         0.0437    0.0496  0.0932    3.00
   own checks passed
   read back: antennas of 233 inputs, 1 with diffusion area, largest metal ratio 44.1 (clk, limit 200), largest cut ratio 0.20 (cfg_apply, limit 20)
   read back: antennas of 262 inputs, 22 with diffusion area, largest metal ratio 168.7 (scan_en, limit 200), largest cut ratio 0.51 (scan_in[9], limit 20)
   manifest: build/handoff/MANIFEST.txt, 22 views      (made at abf5ccf, clean)
   dependency probe: 170 inputs of 22 read-backs, 170 rerun, 0 missed

   layout                setup     hold  cells  worst setup path (func, slow)  margin 0.60 ns
   kept                 +0.708   +0.083     29  u_config.top_switched$_DFFE_PP0P_ -> u_feeder.partial[42]$_DFF_P_  kept
   buffers_at_pins      +0.811   +0.073      1  u_latency_buffer.g_sram[4].u_sram.u_sram -> u_latency_buffer.read_data[141]$_DFF_P_  kept
   pin_diodes           +0.708   +0.047     33  u_accept.read_pointer[0]$_DFFE_PP0P_ -> u_latency_buffer.g_sram[3].u_sram.u_sram  kept

The flat timing reads the flow's per-corner extraction with the hand-off
constraints, so its setup figure (+0.585 ns, on the feeder's partial sums)
lies below sign-off's (+0.708 ns), which extracts the layout itself. The
clocks' insertion delays of the integration notes come from the clock
report of this run.

CI (``.ci/run``) passed on a fresh clone of ``abf5ccf``, run with an empty
environment apart from the search path and an empty home folder, 10 checks
of 10 in 8 minutes and 9 seconds.

Release 1.0 stays buildable from its own commit: ``make tile core`` in a
checkout of ``dd5a85e`` with an empty build folder gave both levels' GDS
and DEF byte for byte equal to those of R11, in under two minutes.

The commits after ``abf5ccf`` change documents, run records and the
pictures of the run records, which ``make record-pictures`` drew from this
run's build. One of them tidies two flow scripts (the technology LEF
reader of the ECO stage and the pin diodes' set-up in placement). Both
levels, their LEFs and study layout (c) were rebuilt after it and came out
byte for byte as in this run.
