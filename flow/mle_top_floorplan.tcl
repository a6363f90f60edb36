source flow/setup.tcl
source flow/scan.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach {block view_dir} $block_views {
  read_lef $view_dir/$block.lef
}
read_verilog $out_dir/1_synth.v
link_design $design
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use [get_lib_cells $dont_use_cells]
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLIP-FLOPS
puts "scan flip-flops: [scan_replace_flops $block]"

# OUTLINE
# The engine is an L around the receive packet buffer in the northeast notch.
# The hub fills the corner. The south leg holds S0 to S5 under the spine, and
# the west leg holds S6 and S7, mirrored so that their pins face south.
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

set slice_master [$db findMaster mle_slice]
set slice_width [expr {[$slice_master getWidth] / 1000.0}]
set slice_height [expr {[$slice_master getHeight] / 1000.0}]
set spine [snap_up [expr {$spine_wires / ($spine_tracks_per_um * $spine_track_share)}] 2.16]

set west_width [snap_up [expr {$slice_width + 2 * $core_margin}] 0.432]
set south_height [snap_up [expr {$core_margin + $slice_height + $macro_halo + $spine + $core_margin}] 2.16]

# SLICES
# Slice corners sit on a common multiple of the site and M5 pitches in x and
# of the row height and M4 pitch in y, so the slices' pins land on tracks.
# Channels are rounded down, never beyond their width.
set m $core_margin
set slice_places {}
set x [snap_up [expr {$west_width + $channel}] 0.432]
for {set index 0} {$index < 6} {incr index} {
  lappend slice_places $index $x $m R0
  set last_x $x
  set x [snap_down [expr {$x + $slice_width + $channel}] 0.432]
}
set x $last_x
set x_west [snap_up $m 0.432]
set y_s6 [snap_up [expr {$south_height + $channel}] 2.16]
set y_s7 [snap_down [expr {$y_s6 + $slice_height + $channel}] 2.16]
lappend slice_places 6 $x_west $y_s6 MX 7 $x_west $y_s7 MX

set south_length [snap_up [expr {$x + $slice_width + $m}] 0.432]
set west_height [snap_up [expr {$y_s7 + $slice_height + $m}] 2.16]
puts "spine [format %.2f $spine] um, south leg [format %.2f $south_length] by [format %.2f $south_height] um, west leg [format %.2f $west_width] by [format %.2f $west_height] um"

set die [list 0 0 $south_length 0 $south_length $south_height $west_width $south_height $west_width $west_height 0 $west_height]
set core [list $m $m [expr {$south_length - $m}] $m [expr {$south_length - $m}] [expr {$south_height - $m}] [expr {$west_width - $m}] [expr {$south_height - $m}] [expr {$west_width - $m}] [expr {$west_height - $m}] $m [expr {$west_height - $m}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

foreach {index x y orientation} $slice_places {
  set inst [$block findInst [lindex $slice_instances $index]]
  if {$inst eq "NULL"} {
    error "no slice [lindex $slice_instances $index]"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# A keep-out rings each slice, so that the channels keep their repeaters
# clear of the slice pins. Above and below a slice it reaches one row
# further than the grid's halo: the row next to the halo has its outer rail
# on the halo's edge, where the grid drops no via, so that rail is fed only
# from the channels. On the third build's routed probe a long-wire buffer in
# that row over S4 read 31.3 mV on VSS (4.47%, with the bump pads), all 852
# nodes over 10 mV in that one row.
set row_height 0.27
foreach name $slice_instances {
  set box [[$block findInst $name] getBBox]
  create_blockage -region [list [expr {[$box xMin] / 1000.0 - $macro_halo}] [expr {[$box yMin] / 1000.0 - $macro_halo - $row_height}] [expr {[$box xMax] / 1000.0 + $macro_halo}] [expr {[$box yMax] / 1000.0 + $macro_halo + $row_height}]]
}

# The channels between the south slices are closed to cells from the core's
# edge up to the spine. No top-level wire can leave such a channel sideways
# (M2, M4 and M6 are blocked over the slices, M8 carries power), so a cell
# there could only be reached from the spine. The first full pass had the
# repeaters of the long scan-out nets legalized into these channels, one
# channel after the next, and every wire between two of them crossed a slice
# at zero capacity. The legalizer is given the reach to move such a cell up
# to the spine (dpl_max_displacement).
set closed_channels {}
for {set index 0} {$index < 5} {incr index} {
  set west [[$block findInst [lindex $slice_instances $index]] getBBox]
  set east [[$block findInst [lindex $slice_instances [expr {$index + 1}]]] getBBox]
  set channel_box [list [expr {[$west xMax] / 1000.0}] $m [expr {[$east xMin] / 1000.0}] [expr {[$west yMax] / 1000.0 + $macro_halo}]]
  create_blockage -region $channel_box
  lappend closed_channels $channel_box
}

# PINS
# Every port is at the hub. Headers come in on the south leg's inner edge
# just east of the corner and results leave on the west leg's inner edge just
# north of it. Events, appends and commands use the west edge, and the ring,
# clocks, resets and test ports the south edge.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

# A row of pins at the given pitch, each inside the die against its edge.
# The position is the edge's coordinate and the side the direction of the
# outside (north, south, east or west).
proc place_pin_row {names layer side position start pitch} {
  set length 0.192
  set width 0.024
  set inward [expr {$side in {north east} ? -$length / 2 : $length / 2}]
  set offset $start
  foreach name $names {
    if {$side in {north south}} {
      place_pin -pin_name $name -layer $layer -location [list [format %.3f $offset] [format %.3f [expr {$position + $inward}]]] -pin_size [list $width $length]
    } else {
      place_pin -pin_name $name -layer $layer -location [list [format %.3f [expr {$position + $inward}]] [format %.3f $offset]] -pin_size [list $length $width]
    }
    set offset [expr {$offset + $pitch}]
  }
  return $offset
}

set track 0.048
place_pin_row [port_names {hdr_valid hdr_data* hdr_ready}] $pin_layer_horizontal_edge north $south_height [expr {$west_width + 2.016 + 0.012}] [expr {2 * $track}]
place_pin_row [port_names {res_valid res_data* res_ready}] $pin_layer_vertical_edge east $west_width [expr {$south_height + 2.016 + 0.012}] [expr {2 * $track}]

set next [expr {$m + 2.016 + 0.012}]
set next [place_pin_row [port_names {ev_valid ev_data* ev_ready}] $pin_layer_vertical_edge west 0 $next [expr {4 * $track}]]
set next [place_pin_row [port_names {app_valid app_data* app_ready}] $pin_layer_vertical_edge west 0 [expr {$next + 4.8}] [expr {4 * $track}]]
place_pin_row [port_names {cmd_valid cmd_data* cmd_ready}] $pin_layer_vertical_edge west 0 [expr {$next + 4.8}] [expr {4 * $track}]

set next [expr {$m + 2.016 + 0.012}]
set next [place_pin_row [port_names {scan_*}] $pin_layer_horizontal_edge south 0 $next [expr {8 * $track}]]
set next [place_pin_row [port_names {ring_i_valid ring_i_data* ring_i_ready}] $pin_layer_horizontal_edge south 0 [expr {$next + 2.4}] [expr {8 * $track}]]
set next [place_pin_row [port_names {rst_n clk ring_clk ring_rst_n}] $pin_layer_horizontal_edge south 0 [expr {$next + 2.4}] [expr {24 * $track}]]
place_pin_row [port_names {ring_o_valid ring_o_data* ring_o_ready}] $pin_layer_horizontal_edge south 0 [expr {$next + 2.4}] [expr {8 * $track}]

set placed 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]]} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "$placed of [llength [$block getBTerms]] ports placed"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $macro_halo -halo_width_y [expr {$macro_halo + $row_height}]

# The closed channels lose their rows, and the end caps on them, so that no
# fixed cell stands inside a placement blockage.
set dbu [$block getDbUnitsPerMicron]
set removed_rows 0
set removed_caps 0
foreach box $closed_channels {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_R"} {
      continue
    }
    set bbox [$inst getBBox]
    if {[$bbox xMin] >= $x0 && [$bbox xMax] <= $x1 && [$bbox yMin] >= $y0 && [$bbox yMax] <= $y1} {
      odb::dbInst_destroy $inst
      incr removed_caps
    }
  }
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox xMin] >= $x0 && [$bbox xMax] <= $x1 && [$bbox yMin] >= $y0 && [$bbox yMax] <= $y1} {
      odb::dbRow_destroy $row
      incr removed_rows
    }
  }
}
puts "closed channels: $removed_rows rows and $removed_caps end caps removed"
if {!$removed_rows} {
  error "no row removed from the closed channels"
}

# UTILIZATION
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [$box dx] * [$box dy] / 1e6}]
}
puts [format "top cells %.0f um2 on %.0f um2 of rows, %.1f%%" $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]

write_db $out_dir/2_floorplan.odb
