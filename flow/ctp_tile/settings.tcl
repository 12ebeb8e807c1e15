# floorplan
set row_site CoreSite
set scan_cell sg13g2_sdfrbpq_1
set flop_pattern sg13g2_dfrbp*

# The core is sized from the synthesized cells with every flip-flop counted as its scan twin
# (63.5 um2 against 49.0), grown by what repair and the clock tree add, so that the finished tile
# sits at the specification's 58%. Placement repair added 4.4% to the cell area in the first
# placed run (435,540 to 454,866 um2); the tree and hold repair are allowed another 3.6%.
# The 1.8:1 aspect puts the long edge on the spine, which carries all the tile's ports.
set core_utilization 0.58
set repair_growth 1.044
set tree_growth 1.036
set core_growth [expr {$repair_growth * $tree_growth}]
set core_aspect 1.8
# The outline is held at release 1.3's, which these figures gave, so that a chip that placed 1.3
# takes a later release with its floorplan unchanged. The clock gates of 1.4 took out enough
# multiplexers that they alone would have given a core one site narrower.
set core_size {1146.72 638.82}

# one row and ten sites, enough for the pin access on the spine edge
set core_margin {3.78 3.78 4.8 4.8}

# tracks: x on the site pitch, y on a ninth of the row, so that pins of the cells sit on tracks
set tracks {
  Metal1 0.48 0.42 0.0 0.0
  Metal2 0.48 0.42 0.0 0.0
  Metal3 0.48 0.42 0.0 0.0
  Metal4 0.48 0.42 0.0 0.0
  Metal5 0.48 0.42 0.0 0.0
}

# pins: all on the spine edge (south), in the order of the grid columns above them
set columns 7
set rows 4
set grid_columns [expr {$columns + 2}]
set tower_bits 16
set beat_bits [expr {$grid_columns * ($rows + 2) * $tower_bits / 4}]
set code_bits 13
set controls {
  clk rst_n ring_clk ring_rst_n feed_valid feed_start cfg_apply code_valid code_start
  ring_shift ring_commit ring_in ring_out scan_en test_mode scan_in* scan_out*
}

# A feed bit carries part of tower bit / 16 in beat 0 and other towers in later beats. It is
# placed under the grid column of its beat-0 tower. Codes leave each element column from its foot.
set spine_pins {}
for {set column 0} {$column < $grid_columns} {incr column} {
  for {set bit 0} {$bit < $beat_bits} {incr bit} {
    if {($bit / $tower_bits) % $grid_columns == $column} {
      lappend spine_pins "feed_data\[$bit\]"
    }
  }
  if {$column >= 1 && $column <= $columns} {
    for {set bit 0} {$bit < $code_bits} {incr bit} {
      lappend spine_pins "code_data\[[expr {($column - 1) * $code_bits + $bit}]\]"
    }
  }
  if {$column == $grid_columns / 2 - 1} {
    lappend spine_pins {*}$controls
  }
}
set pin_rows {
  south $core_x [expr {$core_x + $core_width}] {Metal4 Metal2} {$spine_pins}
}

# spine strip: ports, staging, code registers, sequencer and ring; above it the element array
set element_regexp {^g_y\[(\d+)\]\.g_x\[(\d+)\]\.g_element\.u_pe\.}
set halo_regexp {^g_y\[(\d+)\]\.g_x\[(\d+)\]\.g_halo\.u_halo\.}

# Each column's control registers sit at its foot: control[c] is the decoded word of column c.
set control_regexp {^u_sequencer\.control\[(\d+)\]}

# Boxes stand 10 um apart: the channels hold the buffers of repair and of the clock tree, which
# belong to no box, about a tenth of the cell area.
set region_gap 10.0

# layers
set signal_layers Metal2-Metal5

# power grid: rails on Metal1, straps on Metal4 and Metal5, pins on the Metal5 straps, which the
# top's TopMetal1 straps cross
set supply_pins {
  VDD {^VDD$} power
  VSS {^VSS$} ground
}
# A VDD and a VSS strap of 2.2 um every 50.4 um take 9% of each layer.
set rail_width 0.44
set straps {
  Metal4 2.2 50.4 10.0
  Metal5 2.2 50.4 10.0
}
set grid_connects {{Metal1 Metal4} {Metal4 Metal5}}
set grid_pins Metal5
set macro_grids {}

# scan chains, by clock: {clock input output}
set scan_chains {
  clk scan_in[0] scan_out[0]
  clk scan_in[1] scan_out[1]
  clk scan_in[2] scan_out[2]
  clk scan_in[3] scan_out[3]
  ring_clk scan_in[4] scan_out[4]
}
set sync_first_stage {*.stage1[[$]*}

# chains snake up and down bands 50 um wide
set scan_band 50.0

# placement
# tie cells and the scan_en tree, at most the kit's fanout limit of 8 loads a cell
set fanout_limit 8
set tie_cells {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set tie_band 20.0
set scan_enable_leaf sg13g2_buf_2
set scan_enable_buffer sg13g2_buf_4

# The channels take a tenth of the core, so the strip and the boxes are filled to about 67%
# (the floorplan prints both) before timing repair. The target density leaves room above that.
set place_density 0.70

# diodes placed beside these input ports before global placement
set pin_diode_ports {}

# port buffers
# Input buffers stand at their pins, in the spine strip. Kept out of the strip, a tile input ran up
# to 220 um of Metal4 from its pin to the buffer's gate, which the top's antenna check counts
# against that gate from the tile's abstract (ratio 240, limit 200).
set input_buffers_at_pins 1

# clock tree
# The kit's Liberty limits fanout to 8, on clock nets too.
set cts_cluster_size 8
set clock_ports {clk ring_clk}
set cts_options {-no_timing}
# The tile's trunks stay as the tree builder cuts them (0 keeps every stage).
set trunk_segment_limit 0
set held_clock_pins {}

# repair
# Sign-off extracts the slow corner at 1.12 times the nominal capacitance that the flow
# estimates, so slew and load limits are repaired with margin on the global routes.
set setup_margin 0.05
set hold_margin 0.05
set slew_margin 20
set cap_margin 20

# global route
# Metal2 carries most pin access and is cut hardest. At 0.65 the vertical layers overflowed
# where the spine strip feeds the control band and the first element row, and at 0.5 the
# staging registers at the top of the strip overflowed once the ports had buffers.
set layer_adjustments {
  Metal2 0.4
  Metal3 0.45
  Metal4 0.1
  Metal5 0.15
}

# antennas
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set antenna_rounds 3

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO on the routed database
# inputs get a diode only where their metal inside runs over the ratio
set diode_every_input 0
set eco_slew_margin 10
# Sign-off's extraction gives the routed nets about 1.8 times the resistance of the flow's
# (median over the top's nets above 200 ohm, 1.4 to 2.3 between the tenth and ninetieth
# percentile, 1.5 layouts), which left an SRAM address net of the top 0.03 ns over its slew
# limit at the fast corner. The limits are repaired against that resistance, and timing keeps
# the nominal figures.
set eco_limit_resistance 1.8
set eco_cap_margin 10
set eco_dont_use {sg13g2_buf_1}
set eco_setup_margin 0.05
# The tile holds no SRAMs; the ECO stage's rule for buffers into SRAM inputs finds none here.
set sram_masters RM_IHPSG13_*
set sram_buffer_reach 20.0

# spare cells
# Groups on a grid, each with every gate kind that a metal-only change is expected to need, an
# antenna diode and scan flip-flops of each clock. Every placed cell is within spare_reach of a
# group's centre, cells counted in bins of spare_bin. The clk flip-flops of a group share a clock
# gate, shut until a change ties its GATE to the group's tie-high cell: a free-running spare
# flip-flop draws 5.8 uW on the workload and a shut gate 2.0 uW. The ring_clk ones stay on their
# clock, since at 20 MHz a gate would save about 0.5 uW each.
set spare_pitch 50.0
set spare_bin 25.0
set spare_reach 150.0
set spare_reach_margin 10.0
set spare_group_width 34.56
set spare_kinds {
  flop flop clockgate ringflop tie tie tie tie tiehi inv inv nand2 nand2 nor2 nor2 a22oi o21ai mux2
  xnor2 buf diode
}
set spare_masters {
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_slgcp_1 sg13g2_sdfrbpq_1
  sg13g2_tielo sg13g2_tielo sg13g2_tielo sg13g2_tielo sg13g2_tiehi
  sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
  sg13g2_a22oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xnor2_1 sg13g2_buf_4 sg13g2_antennanp
}
set spare_flop_kinds {flop clk ringflop ring_clk}
set spare_clock_gates {clockgate clk}
set spare_tie_master sg13g2_tielo
set spare_tie_pin L_LO
# a synchronizer's stages take the unsynchronized reset
set spare_reset_exclude {*.stage[12]*}
