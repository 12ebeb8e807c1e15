source $::env(FLOW_DIR)/common.tcl
load_stage 3_scan

# supplies
foreach {net pattern kind} $supply_pins {
  add_global_connection -net $net -pin_pattern $pattern -$kind
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins $grid_pins
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
foreach {layer width pitch offset} $straps {
  add_pdn_stripe -grid core_grid -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_boundary
}
foreach layers $grid_connects {
  add_pdn_connect -grid core_grid -layers $layers
}

# macro grids
foreach {grid cells halo grid_straps connects} $macro_grids {
  define_pdn_grid -name $grid -macro -cells $cells -halo $halo -grid_over_boundary
  foreach {layer width pitch offset} $grid_straps {
    add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -offset $offset
  }
  foreach layers $connects {
    add_pdn_connect -grid $grid -layers $layers
  }
}

pdngen
save_stage 4_pdn
