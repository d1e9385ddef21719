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

# SRAMS ON THE EDGES
# The two data SRAMs lie side by side against the north edge from the west corner, pins south,
# and the tag SRAM against the south edge at the west corner, pins north. A column of SRAMs with
# pin channels between them trapped logic in the channels and overflowed the global route (run
# r05); on the edges every pin faces the open core.
set core_east [expr {$margin_x + $core_width}]
set core_north [expr {$margin_y + $core_height}]
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
if {[llength $macros] != [llength $sram_north] + [llength $sram_south]} {
  error "the settings place [expr {[llength $sram_north] + [llength $sram_south]}] SRAMs, the netlist has [llength $macros]"
}
set sram_boxes {}
set x $margin_x
foreach name $sram_north {
  lassign [macro_size $name] width height
  set y [expr {$core_north - $height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $sram_orientation_north
  [$block findInst $name] setPlacementStatus FIRM
  dict set sram_boxes $name [list $x $y [expr {$x + $width}] $core_north]
  set x [expr {$site_width * ceil(($x + $width + $sram_gap) / $site_width)}]
}
set north_east [expr {$x - $sram_gap}]
set x $margin_x
foreach name $sram_south {
  lassign [macro_size $name] width height
  place_macro -macro_name $name -location [list $x $margin_y] -orientation $sram_orientation_south
  [$block findInst $name] setPlacementStatus FIRM
  dict set sram_boxes $name [list $x $margin_y [expr {$x + $width}] [expr {$margin_y + $height}]]
  set x [expr {$site_width * ceil(($x + $width + $sram_gap) / $site_width)}]
}
set south_east [expr {$x - $sram_gap}]
if {$north_east > $core_east - 200.0 || $south_east > $core_east / 2.0} {
  error "the SRAMs (north to $north_east, south to $south_east um) leave no room for the pins at $core_east um"
}
check_macros $macro_orientation

# KEEP-OUTS
# A 10 um halo keeps wide mux fabric off the SRAM edges.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# SCAN
# Every register takes its scan twin now: scan_replace fails once the grid is built.
scan_swap {}

# READ CAPTURE REGISTERS
# Each SRAM's read capture registers are placed and fixed in the first full row in front of its
# pin edge, each as near its B_DOUT pin as the row allows, so that B_DOUT sees only the short wire
# that the read path's budget allows.
dict for {name box} $sram_boxes {
  lassign $box x1 y1 x2 y2
  set north_facing [expr {[lsearch -exact $sram_south $name] >= 0}]
  set rows [lmap row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_top [[$row getBBox] yMax]
    set in_front [expr {$north_facing ? $row_y >= round(($y2 + $sram_halo) * $dbu)
                                      : $row_top <= round(($y1 - $sram_halo) * $dbu)}]
    expr {$in_front && $row_x <= round($x1 * $dbu) && [[$row getBBox] xMax] >= round($x2 * $dbu) ? $row : [continue]}
  }]
  set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} $rows]
  set row [expr {$north_facing ? [lindex $sorted 0] : [lindex $sorted end]}]
  place_in_row $row [capture_registers [$block findInst $name] B_DOUT*]
}

# RX COLUMN
# The receive units in a column on the east edge at full height, sized for their cells grown as
# the outline is, at the column density.
set rx_units {u_rx_*}
set rx_width [expr {$site_width * ceil([unit_area $rx_units] * $growth / $column_density / $core_height / $site_width)}]
set rx_west [expr {$core_east - $rx_width}]
# Its north-west corner may reach under the east end of the north SRAMs, which the placer then
# keeps clear; more than half its width there would starve it.
if {$rx_width == 0 || $rx_west < $north_east + $sram_halo - $rx_width / 2.0} {
  error "the RX column (from $rx_west um) lies half under the north SRAMs (to $north_east um)"
}
set column_boxes [dict create rx_column [list $rx_west $margin_y $core_east $core_north]]

# FENCES
# Only the units that the settings name are fenced, each in its column. Every column's box stays
# on the block for the checks, fenced or not.
dict for {name box} $column_boxes {
  odb::dbStringProperty_create $block "region $name" $box
}
fence_units [lmap {name units} $fences {list $name $units {*}[dict get $column_boxes $name]}]

# PINS
# Mapper pins on the north edge east of the SRAMs, TX west of RX; traffic-manager pins on the
# south edge, RX under the RX column and TX west of it; spine-facing pins on the south edge
# between the tag SRAM and the middle; none on the sides. The clock pin takes the middle of the
# south edge after the others are placed around it.
proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[name_matches [$bterm getName] $patterns]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
set middle [expr {$site_width * round($die_width / 2.0 / $site_width)}]
set map_west [expr {$north_east + $sram_halo}]
set map_split [expr {$site_width * round(($map_west + $core_east) / 2.0 / $site_width)}]
set_io_pin_constraint -pin_names [ports {map_tx_*}] -region top:$map_west-$map_split
set_io_pin_constraint -pin_names [ports {map_rx_*}] -region top:$map_split-$core_east
set_io_pin_constraint -pin_names [ports {tm_tx_*}] -region bottom:[expr {$middle + 10.0}]-$rx_west
set_io_pin_constraint -pin_names [ports {tm_rx_*}] -region bottom:$rx_west-$core_east
set_io_pin_constraint -pin_names [ports {cfg_* cnt_* bist_* rst_n scan_*}] \
  -region bottom:[expr {$south_east + $sram_halo}]-[expr {$middle - 10.0}]
place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance 0.96 -exclude left:* -exclude right:* \
  -exclude bottom:[expr {$middle - 5.0}]-[expr {$middle + 5.0}] \
  -exclude top:0-$map_west -exclude bottom:0-[expr {$south_east + $sram_halo}]
place_pin -pin_name clk -layer $pin_layer -location [list $middle 0.0] -pin_size {0.2 0.6}

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

write_db $out/floorplan.odb
report_design_area
