Runs
====

Each row is one run that decided something. Slack figures are at the slow
corner in ``func``, hold at the fast corner; at placement they use ideal
clocks and the platform's placement parasitics. A dash means the stage was
not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - R01
     - tile at 6 to 10 columns
     - synthesis
     - +0.37 to +0.76
     - 0
     - -
     - -
     - -
     - 295,495 to 447,664
   * - R02
     - tile, 8 columns
     - placement
     - +0.918
     - 0
     - -
     - -
     - -
     - 455,153
   * - R02
     - top, 8 columns
     - placement
     - +0.218
     - 0
     - -
     - -
     - -
     - 288,845
   * - R03
     - tile, 7 columns
     - placement
     - +1.240
     - 0
     - -
     - -
     - -
     - 409,744
   * - R03
     - top, 7 columns
     - placement
     - +0.600
     - 0
     - -
     - -
     - -
     - 286,185
   * - R04
     - tile, 7 columns
     - GDS
     - +0.883
     - 0
     - +0.071
     - 3 edges over reduced capacity
     - 0
     - 427,683
   * - R04
     - top, 7 columns
     - GDS
     - +0.612
     - 0
     - +0.103
     - 6 edges over reduced capacity
     - 0
     - 297,286
   * - R05
     - tile
     - sign-off, OPEN (mutants)
     - +0.782
     - 0
     - +0.077
     - -
     - 0
     - 427,683
   * - R06
     - top
     - sign-off, FAIL (equiv, rtl)
     - +0.605
     - 0
     - +0.097
     - -
     - 0
     - 297,290
   * - R07
     - tile
     - sign-off, OPEN (mutants)
     - +0.782
     - 0
     - +0.077
     - -
     - 0
     - 427,683
   * - R07
     - top
     - sign-off, OPEN (levels)
     - +0.605
     - 0
     - +0.097
     - -
     - 0
     - 297,286
   * - R08
     - tile
     - sign-off, PASS
     - +0.782
     - 0
     - +0.077
     - -
     - 0
     - 427,683
   * - R08
     - top
     - sign-off, PASS
     - +0.605
     - 0
     - +0.097
     - -
     - 0
     - 297,286
   * - R09
     - tile
     - sign-off, PASS
     - +0.782
     - 0
     - +0.077
     - -
     - 0
     - 427,683
   * - R09
     - top
     - sign-off, FAIL (record), then PASS
     - +0.693
     - 0
     - +0.089
     - -
     - 0
     - 294,405
   * - R10
     - tile
     - sign-off, PASS
     - +0.836
     - 0
     - +0.080
     - -
     - 0
     - 427,233
   * - R10
     - top
     - sign-off, PASS
     - +0.612
     - 0
     - +0.094
     - -
     - 0
     - 287,850
   * - R11
     - tile
     - release sign-off, PASS
     - +0.836
     - 0
     - +0.080
     - -
     - 0
     - 427,233
   * - R11
     - top
     - release sign-off, PASS
     - +0.612
     - 0
     - +0.094
     - -
     - 0
     - 287,850
   * - R12
     - top, rank merge alone
     - routed, flow's report
     - +0.203
     - 0
     - +0.076
     - -
     - -
     - 291,930
   * - R12
     - top, rank merge and tree compare
     - routed, flow's report
     - +0.381
     - 0
     - +0.106
     - -
     - -
     - -
   * - R12
     - top, setup repaired to 0.8 ns
     - routed, flow's report
     - +0.542
     - 0
     - -
     - -
     - -
     - 294,223
   * - R12
     - top of 1.0, input buffers at the pins (study, MISSED)
     - slack check
     - +0.158
     - 0
     - +0.096
     - -
     - -
     - -
   * - R12
     - top of 1.0, diodes at the inputs before placement (study, MISSED)
     - slack check
     - +0.560
     - 0
     - +0.099
     - -
     - -
     - -
   * - R12
     - top, rank merge, repair margins, input diodes
     - sign-off, PASS
     - +0.708
     - 0
     - +0.083
     - -
     - 0
     - 294,092
   * - R12
     - top, input buffers at the pins (study)
     - slack check
     - +0.811
     - 0
     - +0.073
     - -
     - -
     - -
   * - R12
     - top, diodes at the inputs before placement (study)
     - slack check
     - +0.708
     - 0
     - +0.047
     - -
     - -
     - -
   * - R13
     - tile
     - release sign-off, PASS
     - +0.836
     - 0
     - +0.080
     - -
     - 0
     - 427,233
   * - R13
     - top
     - release sign-off, PASS
     - +0.708
     - 0
     - +0.083
     - -
     - 0
     - 294,092
   * - R14
     - tile and top, spare groups on a 200 um grid
     - routing
     - +1.026, +0.788
     - 0
     - +0.069, +0.085
     - -
     - 0
     - -
   * - R14
     - tile and top, spare groups chosen for the cells at placement
     - routing, reach check FAILED
     - +0.878, +0.738
     - 0
     - +0.092, +0.093
     - -
     - 0
     - -
   * - R14
     - tile and top, spare groups chosen for the rows
     - routing
     - +1.165, +0.910
     - 0
     - +0.080, +0.107
     - -
     - 0
     - -
   * - R14
     - tile, spare cells
     - sign-off, PASS but record
     - +1.169
     - 0
     - +0.069
     - -
     - 0
     - 439,137
   * - R14
     - top, spare cells and a diode at every input
     - sign-off, PASS but levels and record
     - +0.713
     - 0
     - +0.094
     - -
     - 0
     - 311,151
   * - R14
     - top, three study layouts with spares
     - slack check
     - +0.713, +0.628, +0.847
     - 0
     - +0.094, +0.068, +0.081
     - -
     - -
     - -
   * - R15
     - both levels, gate-level runs at the slow and fast corners
     - 12 of 14 runs pass
     - -
     - -
     - -
     - -
     - -
     - -
   * - R16
     - tile
     - release sign-off, PASS
     - +1.169
     - 0
     - +0.069
     - -
     - 0
     - 439,137
   * - R16
     - top
     - release sign-off, PASS
     - +0.713
     - 0
     - +0.094
     - -
     - 0
     - 311,151
   * - R16
     - tile drill ``halo_pass`` (metal only, 18 nets rerouted)
     - sign-off, PASS
     - +1.169
     - 0
     - +0.069
     - -
     - 0
     - 439,137
   * - R16
     - top drill ``frame_flag`` (metal only, 69 nets rerouted)
     - sign-off, PASS
     - +0.713
     - 0
     - +0.094
     - -
     - 0
     - 311,151
   * - R16
     - both levels, gate-level runs at the slow and fast corners
     - 12 of 14 runs pass, open
     - -
     - -
     - -
     - -
     - -
     - -
   * - R17
     - both levels, the core reset's path with the clear arcs open
     - own check ``reset-path``, pass (6.128 ns against 6.8 ns)
     - -
     - -
     - -
     - -
     - -
     - -
   * - R17
     - both levels, all twelve bench runs at gate level at both corners
     - 24 of 24 bench runs pass under the final reset rules
     - -
     - -
     - -
     - -
     - -
     - -
   * - R18
     - tile
     - release sign-off, PASS (layout of 1.2, byte for byte)
     - +1.169
     - 0
     - +0.069
     - -
     - 0
     - 439,137
   * - R18
     - top
     - release sign-off, PASS (layout of 1.2, byte for byte)
     - +0.713
     - 0
     - +0.094
     - -
     - 0
     - 311,151
   * - R18
     - both levels, gate-level runs at the slow and fast corners
     - 28 of 28 runs pass
     - -
     - -
     - -
     - -
     - -
     - -
   * - R19
     - tile, clock gates on flag G and thresholds, spare clock gates, tree without timing, outline held
     - sign-off with record, PASS; 14.340 mW (14.962 in 1.3)
     - +0.696
     - 0
     - +0.051
     - -
     - 0
     - 438,838
   * - R19
     - top, clock gates on five banks, shared SRAM ties, SRAM clock 0.25 ns ahead
     - sign-off with record, PASS; 84.301 mW with the tiles (88.945 in 1.3, target 84.0)
     - +1.003
     - 0
     - +0.050
     - -
     - 0
     - 299,813
   * - R19
     - both drills on the 1.4 layouts
     - halo_pass PASS; frame_flag FAIL on the goal cells_added (the tie-high that opens its gate), goal set to 1
     - -
     - -
     - -
     - -
     - -
     - -
   * - R19
     - top, three layouts of the study
     - layout study, all kept; SRAM inputs +1.152, +0.738, +0.851
     - +1.003, +0.738, +0.851
     - 0
     - +0.050, +0.072, +0.093
     - -
     - -
     - -
   * - R19
     - tile, tree against the data paths (trial)
     - routed, 60.2% utilization with 470 hold buffers; macro 82.44 mW; not kept
     - -
     - -
     - -
     - -
     - -
     - -
   * - R19
     - tile, leaf buffers of buf_4 (trial)
     - routed; about 83.6 mW, mean insertion +0.114 ns (clk, slow); not kept
     - -
     - -
     - -
     - -
     - -
     - -
   * - R20
     - tile
     - release sign-off, PASS at both bars (layout of R19, byte for byte)
     - +0.696
     - 0
     - +0.051
     - -
     - 0
     - 438,838
   * - R20
     - top
     - release sign-off, PASS at both bars; 84.301 mW, power target missed (pending)
     - +1.003
     - 0
     - +0.050
     - -
     - 0
     - 299,813
   * - R20
     - both drills
     - halo_pass and frame_flag SIGNOFF PASS
     - -
     - -
     - -
     - -
     - -
     - -
   * - R20
     - both levels, gate-level runs at the slow and fast corners
     - 28 of 28 runs pass
     - -
     - -
     - -
     - -
     - -
     - -
   * - R21
     - top, frame_flag drill with its goal cells_added back at 0
     - SIGNOFF OPEN: goals, cells_added 1 (the spare tie-high cell), a row in signoff/pending
     - +1.003
     - 0
     - +0.051
     - -
     - 0
     - 299,813
   * - R22
     - tile, with the segment clear read from the top's keep register
     - routed, sign-off record: SIGNOFF PASS (28 checks), 14.176 mW
     - +1.123
     - 0
     - +0.067
     - 0
     - 0
     - 438,345
   * - R22
     - top, ring resets sampled at ring_clk edges, tie-high nets, ECO limits at 1.8 times the resistance
     - routed, sign-off record without the bench's checks (23 passed), 84.112 mW with the tiles
     - +0.973
     - 0
     - +0.045
     - 0
     - 0
     - 306,820
   * - R22
     - top, layout study
     - +0.973, +0.963, +0.898; SRAM inputs +1.305, +1.453, +1.379
     - +0.898
     - 0
     - -
     - -
     - -
     - -
   * - R22
     - both levels, race runs on the layouts of 1.4 and of the fix
     - every race run fails on 1.4 and passes on the fix, at both corners
     - -
     - -
     - -
     - -
     - -
     - -
   * - R23
     - top, clk trunk at three stages (66c36f9), first layout
     - routed, SIGNOFF FAIL on electrical alone: two SRAM address pins 0.4046 and 0.3908 ns against 0.38 ns (fast corner)
     - +0.872
     - 0
     - +0.106
     - 0
     - 0
     - 306,013
   * - R23
     - top, clk trunk at three stages, slew repair buffers beside the SRAM pins
     - routed, sign-off record without the bench's checks (26 passed), 84.043 mW with the tiles; mean insertion of clk within 0.041 ns of 1.4's
     - +0.886
     - 0
     - +0.106
     - 0
     - 0
     - 306,013
   * - R23
     - top, layout study
     - +0.886, +0.819, +1.129; SRAM inputs +1.073, +0.819, +1.653
     - +0.819
     - 0
     - -
     - -
     - -
     - -
   * - R24
     - both levels, release 1.5 (make signoff in two parts, dcb4b66 and af51d2c)
     - SIGNOFF PASS at both bars and both drills; 36 of 36 gate-level runs; own checks, hand-off views and what-if runs pass
     - +0.886
     - 0
     - +0.067
     - 0
     - 0
     - -
   * - R25
     - both levels, release 1.6 (make signoff at b57b560, layouts as R24)
     - SIGNOFF PASS at both bars and both drills (lock run on its own); 36 of 36 gate-level runs; own checks, hand-off views and what-if runs pass
     - +0.886
     - 0
     - +0.067
     - 0
     - 0
     - -
   * - R26
     - both levels, release 1.7 (make signoff at 99889ae, layouts as R24)
     - SIGNOFF PASS at both bars and both drills, lock included; 36 of 36 gate-level runs; own checks, hand-off views and what-if runs pass
     - +0.886
     - 0
     - +0.067
     - 0
     - 0
     - -
