source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/guide.tcl
source $::env(FLOW_DIR)/pos_port/settings.tcl
set out $::env(OUT_DIR)

# NETLIST
read_verilog $out/synth.v
link_design pos_port
prepare_design constraints/pos_port.func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesis buffers are dropped here; repair_design rebuilds what the placed wires need.
remove_buffers
report_design_area

# OUTLINE
# The core holds the SRAMs and the cells at 52%, with the cells grown by their scan twins
# and by the 15% that the clock tree and the repair steps add.
proc um2 {master} {
  expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}
}
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $master]}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [um2 $master]}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_growth [expr {$scan_growth + [um2 $twin] - [um2 $master]}]
  }
}
set planned_cells [expr {($cell_area + $scan_growth) * $growth}]
set core_area [expr {($planned_cells + $macro_area) / $utilization}]
set site_width 0.48
set row_height 3.78
set core_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $aspect / $row_height)}]
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.0f um2 (scan growth %.0f), planned %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $scan_growth $planned_cells $macro_area $core_width $core_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Pitches on the cells' own grid, so that pins sit on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM COLUMN
# Mirrored about x (DEF FS), which turns the Metal2 pin edge north and keeps the Metal4
# supply bars upright. Stacked from south to north in name order, each with its pin channel
# north of it, and the stack centred on the height.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set column_height [expr {-$sram_channel}]
set column_width 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set column_height [expr {$column_height + [$master getHeight] / double($dbu) + $sram_channel}]
  set column_width [expr {max($column_width, [$master getWidth] / double($dbu))}]
}
if {$column_height + 2 * $sram_channel > $core_height || $column_width > $core_width / 2.0} {
  error "the SRAM column ($column_width x $column_height um) does not fit the core ($core_width x $core_height um)"
}
set y [expr {$margin_y + $row_height * round(($core_height - $column_height) / 2.0 / $row_height)}]
set sram_boxes {}
foreach inst $macros {
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $margin_x $y] -orientation $sram_orientation
  $inst setPlacementStatus FIRM
  lappend sram_boxes [list $margin_x $y [expr {$margin_x + [$master getWidth] / double($dbu)}] [expr {$y + $height}]]
  set y [expr {$y + $row_height * ceil(($height + $sram_channel) / $row_height)}]
}
check_macros $sram_orientation
set column_top [lindex $sram_boxes end 3]
set column_east [expr {$margin_x + $column_width}]

# KEEP-OUTS
# A 10 um halo keeps wide mux fabric off the SRAM edges. The pin channels take at most 40%
# of cells, which leaves their Metal3 and Metal5 exits for the macro nets.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
foreach box $sram_boxes {
  lassign $box x1 y1 x2 y2
  create_blockage -region [list $x1 [expr {$y2 + $sram_halo}] $x2 [expr {$y2 + $sram_channel - $sram_halo}]] -max_density $channel_density
}

# SCAN
# Every register takes its scan twin now: scan_replace fails once the grid is built.
scan_swap {}

# READ CAPTURE REGISTERS
# Each SRAM's read capture registers are placed and fixed in the first row above its pin edge,
# each as near its B_DOUT pin as the row allows, so that B_DOUT sees only the short wire that
# the read path's budget allows.
foreach inst $macros box $sram_boxes {
  lassign $box x1 y1 x2 y2
  set band_south [expr {round(($y2 + $sram_halo) * $dbu)}]
  set rows [lmap row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    expr {$row_y >= $band_south && $row_x <= round($x1 * $dbu) ? $row : [continue]}
  }]
  set row [lindex [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} $rows] 0]
  place_in_row $row [capture_registers $inst B_DOUT*]
}

# COLUMNS
# The TX column east of the SRAMs and the RX column on the east edge at full height, and the
# expander north of the SRAMs. Each column's width holds its units' cells, grown as the outline
# is, at the column density. The TX column is sized for every transmit unit east of the SRAMs,
# although the settings fence only the realignment logic in it.
set tx_units {u_tx_ingress* u_tx_crc* u_tx_realign* u_tx_scrambler* u_tx_map_if*}
set rx_units {u_rx_*}
set core_east [expr {$margin_x + $core_width}]
set core_north [expr {$margin_y + $core_height}]
set tx_west [expr {$column_east + $sram_halo}]
set tx_width [expr {$site_width * ceil([unit_area $tx_units] * $growth / $column_density / $core_height / $site_width)}]
set rx_width [expr {$site_width * ceil([unit_area $rx_units] * $growth / $column_density / $core_height / $site_width)}]
set tx_east [expr {$tx_west + $tx_width}]
set rx_west [expr {$core_east - $rx_width}]
if {$tx_width == 0 || $rx_width == 0 || $tx_east > $rx_west} {
  error "the TX column ($tx_west to $tx_east) and the RX column (from $rx_west) do not fit side by side"
}
set expander_south [expr {$column_top + $sram_halo}]
set column_boxes [dict create \
  tx_column [list $tx_west $margin_y $tx_east $core_north] \
  rx_column [list $rx_west $margin_y $core_east $core_north] \
  expander [list $margin_x $expander_south $column_east $core_north]]

# FENCES
# Only the units that the settings name are fenced, each in its column. Every column's box stays
# on the block for the checks, fenced or not.
dict for {name box} $column_boxes {
  odb::dbStringProperty_create $block "region $name" $box
}
fence_units [lmap {name units} $fences {list $name $units {*}[dict get $column_boxes $name]}]

# PINS
# Mapper pins on the north edge over their columns, traffic-manager pins on the south edge
# under them, spine-facing pins on the west part of the south edge, and none on the sides.
# The clock pin takes the middle of the south edge after the others are placed around it.
proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[name_matches [$bterm getName] $patterns]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
set_io_pin_constraint -pin_names [ports {map_tx_*}] -region top:$tx_west-$tx_east
set_io_pin_constraint -pin_names [ports {map_rx_*}] -region top:$rx_west-$core_east
set_io_pin_constraint -pin_names [ports {tm_tx_*}] -region bottom:$tx_west-$tx_east
set_io_pin_constraint -pin_names [ports {tm_rx_*}] -region bottom:$rx_west-$core_east
set_io_pin_constraint -pin_names [ports {cfg_* cnt_* bist_* rst_n scan_*}] -region bottom:$margin_x-$column_east
set middle [expr {$site_width * round($die_width / 2.0 / $site_width)}]
place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance 0.96 -exclude left:* -exclude right:* \
  -exclude bottom:[expr {$middle - 5.0}]-[expr {$middle + 5.0}]
place_pin -pin_name clk -layer $pin_layer -location [list $middle 0.0] -pin_size {0.2 0.6}

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

write_db $out/floorplan.odb
report_design_area
