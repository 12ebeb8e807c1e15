# floorplan
set row_site CoreSite
set scan_cell sg13g2_sdfrbpq_1
set flop_pattern sg13g2_dfrbp*
set core_margin {3.78 3.78 4.8 4.8}

# Tiles 0 and 1 stand above the spine (R0) and tiles 2 and 3 below it (MX), so that the ports of
# all four face the spine. Their channel is under the specification's 25 um.
set tile_channel 20.0
set tile_regexp {^u_tile(\d+)$}

# The spine carries the 216-bit beat bus to all four tiles, two tiles' 91-bit code buses on each
# side of the sort and the 160-bit record path east, about 580 nets at the worst cut. That is
# under half of the 1,286 Metal3 and Metal5 tracks (0.42 um) in 270 um, which is rounded up to
# whole rows. The plan's 8 columns needed about 660.
set spine_height 270.0

# East block: the two-port SRAM (702.8 um) with 117 um of rows on its west side for the read
# registers and the readout stage beside the SRAM pins
set east_width 820.0

# SRAMs stack away from the spine line, pin edges toward it, 40 um apart; words 0 to 2 above,
# the readout FIFO and words 3 and 4 below
set sram_channel 40.0
set sram_stacks {
  above {{^u_latency_buffer\.g_sram\[0\]\.} {^u_latency_buffer\.g_sram\[1\]\.} {^u_latency_buffer\.g_sram\[2\]\.}}
  below {{^u_readout\.} {^u_latency_buffer\.g_sram\[3\]\.} {^u_latency_buffer\.g_sram\[4\]\.}}
}

# Rows stop 4 um from a macro, beyond the 2 um halo of the SRAM grid, so that every rail
# meets a strap.
set macro_halo 4.0

# tracks: x on the site pitch, y on a ninth of the row; the top metals as the platform has them
set tracks {
  Metal1 0.48 0.42 0.0 0.0
  Metal2 0.48 0.42 0.0 0.0
  Metal3 0.48 0.42 0.0 0.0
  Metal4 0.48 0.42 0.0 0.0
  Metal5 0.48 0.42 0.0 0.0
  TopMetal1 2.28 2.28 1.46 1.46
  TopMetal2 4.0 4.0 2.0 2.0
}

# pins: towers west and results and readout east, on the spine; accept and ring north and the
# clock, resets and test ports south, both over the east block
set pin_rows {
  west $spine_bottom $spine_top {Metal3 Metal5} {tower_valid tower_start tower_data*}
  east $spine_bottom $spine_top {Metal3 Metal5} {result_valid result_start result_data* readout_*}
  north $east_left [expr {$core_x + $core_width}] {Metal4 Metal2} {accept_* ring_*}
  south $east_left [expr {$core_x + $core_width}] {Metal4 Metal2} {scan_in* clk rst_n scan_en test_mode scan_out*}
}

# layers
set signal_layers Metal2-TopMetal1

# Power grid: rails on Metal1 joined to TopMetal1 straps, which also cross the tiles' Metal5
# pins, and TopMetal2 straps as pins. Metal5 straps over each SRAM cross its Metal4 supply pins.
set supply_pins {
  VDD {^VDD$} power
  VSS {^VSS$} ground
  VDD {^VDD!$} power
  VDD {^VDDARRAY!$} power
  VSS {^VSS!$} ground
}
set rail_width 0.44
set straps {
  TopMetal1 3.0 50.4 12.6
  TopMetal2 3.0 50.4 12.6
}
set grid_connects {{Metal1 TopMetal1} {TopMetal1 TopMetal2}}
set grid_pins TopMetal2
set macro_grids {
  sram_grid {RM_IHPSG13_.*} {2 2 2 2} {Metal5 2.2 20.16 5.0} {{Metal4 Metal5} {Metal5 TopMetal1}}
  tile_grid {ctp_tile} {0 0 0 0} {} {{Metal5 TopMetal1}}
}

# Scan chains, by clock: {clock input output}. The top's ring_clk chain ends at tile 0, whose
# chain the RTL wires to scan_in[20].
set scan_chains {
  clk scan_in[16] scan_out[16]
  clk scan_in[17] scan_out[17]
  clk scan_in[18] scan_out[18]
  clk scan_in[19] scan_out[19]
  ring_clk scan_in[20] u_tile0/scan_in[4]
}
set sync_first_stage {*.stage1[[$]*}

# chains snake up and down bands 100 um wide
set scan_band 100.0

# placement
# tie cells and the scan_en tree, at most the kit's fanout limit of 8 loads a cell
set fanout_limit 8
set tie_cells {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set tie_band 20.0
# Tied SRAM inputs share a tie cell across from the middle of their run, in the first row
# outside the halo. Eight byte-mask pins span 78.7 um at the single-port SRAM and 123.8 um at
# the two-port one, so the farthest pin of a run is up to 62 um along the edge and 6 um across
# from its tie cell. No tied input may lie farther than this from its tie cell.
set macro_tie_reach 80.0
set scan_enable_leaf sg13g2_buf_2
set scan_enable_buffer sg13g2_buf_4

# The top's cells fill about a fifth of the rows beside the macros. A target density of 0.6
# keeps the spine and east block logic together instead of spreading it over the free rows.
set place_density 0.60

# diodes placed beside these input ports before global placement; the ECO stage places them
# where the routed abstract calls for them instead
set pin_diode_ports {}

# port buffers
# The top's input buffers stay where placement puts them. Moved to their pins, they drew the
# placement apart and the sort network lost 0.45 ns of setup.
set input_buffers_at_pins 0

# clock tree
# The kit's Liberty limits fanout to 8, on clock nets too. The tiles' insertion delay comes
# from their timing views. The SRAMs' clock pins are held out of the tree and join a leaf of
# the register tree after it.
set cts_cluster_size 8
set clock_ports {clk ring_clk}
set cts_options {}
# The trunk from each clock port to its tree's first branching keeps the fewest full-drive stages
# that leave no wire between them longer than this. 1.4's trunk of clk ran 950 um between two
# such stages within the slew limit; the tree builder had cut 1.5's into five stages.
set trunk_segment_limit 1000.0
set held_clock_pins {
  RM_IHPSG13_1P_* {A_CLK}
  RM_IHPSG13_2P_* {A_CLK B_CLK}
}
set held_clock_buffer sg13g2_buf_4
# Joined at a leaf, the SRAMs' clock came 0.09 to 0.20 ns after the registers' mean at the slow
# corner (R18), which the hold repair paid for with chains into their inputs, and which took time
# from their reads. Each now aims at the mean less held_clock_advance, which their input paths
# bound (specification, "Clocks and timing").
set held_clock_advance 0.25
set held_clock_delay 0.15
set held_clock_reach 400.0
set held_clock_trials 12
set held_clock_tolerance 0.05

# repair
# Sign-off extracts the slow corner at 1.12 times the nominal capacitance that the flow
# estimates, so slew and load limits are repaired with margin on the global routes.
# Setup is repaired up to 0.8 ns, and to 0.7 ns again on the extracted routes, so that the
# slack left does not hang on where placement happens to put the deep paths (the sort
# network, the feeder's partial sums and the SRAMs' read registers).
set setup_margin 0.8
set hold_margin 0.05
set slew_margin 20
set cap_margin 20

# global route
set layer_adjustments {
  Metal2 0.5
  Metal3 0.45
  Metal4 0.1
  Metal5-TopMetal1 0.15
}

# antennas
# The tile's abstract carries the gate, diffusion and metal areas of each pin, so the repair
# places diodes on the nets across its edge only where the ratios call for them.
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set antenna_rounds 3
# ECO diodes beside a block pin stand one row outside the block
set diode_offset 3.78

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO on the routed database
# every input gets a diode beside its pin, so that the chip may route any length to it
set diode_every_input 1
set eco_slew_margin 10
# Sign-off's extraction gives the routed nets about 1.8 times the resistance of the flow's
# (median over the top's nets above 200 ohm, 1.4 to 2.3 between the tenth and ninetieth
# percentile, 1.5 layouts), which left an SRAM address net of the top 0.03 ns over its slew
# limit at the fast corner. The limits are repaired against that resistance, and timing keeps
# the nominal figures.
set eco_limit_resistance 1.8
set eco_cap_margin 10
set eco_dont_use {sg13g2_buf_1}
set eco_setup_margin 0.7
# A slew repair's buffer into SRAM inputs alone that stands farther than this from them is moved
# beside them by the ECO stage (um).
set sram_masters RM_IHPSG13_*
set sram_buffer_reach 20.0

# spare cells
# Groups on a grid, each with every gate kind that a metal-only change is expected to need, an
# antenna diode and scan flip-flops of each clock. Every placed cell is within spare_reach of a
# group's centre, cells counted in bins of spare_bin. The clk flip-flop takes its clock through a
# clock gate, as in the tile. The gates' inputs fill the flip-flops' tie cell first, so three
# tie-low cells serve a group and the tie-high cell takes the place of the fourth.
set spare_pitch 50.0
set spare_bin 25.0
set spare_reach 150.0
set spare_reach_margin 10.0
set spare_group_width 34.56
# The reach needs about twice as many groups as the tile, so each holds one cell of a kind.
set spare_kinds {
  flop clockgate ringflop tie tie tie tiehi inv nand2 nor2 a22oi o21ai mux2 xnor2 buf diode
}
set spare_masters {
  sg13g2_sdfrbpq_1 sg13g2_slgcp_1 sg13g2_sdfrbpq_1 sg13g2_tielo sg13g2_tielo sg13g2_tielo
  sg13g2_tiehi sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a22oi_1 sg13g2_o21ai_1
  sg13g2_mux2_1 sg13g2_xnor2_1 sg13g2_buf_4 sg13g2_antennanp
}
set spare_flop_kinds {flop clk ringflop ring_clk}
set spare_clock_gates {clockgate clk}
set spare_tie_master sg13g2_tielo
set spare_tie_pin L_LO
# a synchronizer's stages take the unsynchronized reset
set spare_reset_exclude {*.stage[12]*}
