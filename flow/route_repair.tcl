# REPAIR AFTER GLOBAL ROUTE, WITHOUT A SECOND GLOBAL ROUTE
# A stage of its own between the global and the detailed route, for a level
# whose global route leaves nets on detours that the repairs after the clock
# tree could not foresee (the top). It reads the global route's database,
# repairs design rules, setup and hold on the route's own parasitics read
# back as SPEF, legalizes only the new and changed cells, and gives each net
# that the repairs changed route guides of its own, so that the detailed
# router routes it. No global route runs after the repairs: the installed
# router's incremental pass stopped with GRT-0183 (heap underflow in 3D maze
# routing) on such repairs, and a full route lost what they gained. Nets
# still over a slew or capacitance limit afterwards lie on the global route's
# detours, and get guides of their own as well.
source flow/setup.tcl
source flow/${design}_route.tcl
read_db $out_dir/6_1_global.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $dont_use_cells]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc stamp {what} {
  puts "TIME [clock format [clock seconds] -format %H:%M:%S] $what"
}

proc violators {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

proc report_state {label} {
  upvar #0 out_dir out_dir
  puts "$label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "$label: [violators $out_dir/6_1_repair_electrical.rpt] slew or capacitance violators"
}

# THE GLOBAL ROUTE'S PARASITICS
# The routes are taken back from the database's guides by an empty
# incremental pass, with the global route stage's settings.
set_routing_layers -clock M4-$max_routing_layer -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
if {[info exists route_layer_adjustments]} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
stamp start
global_route -start_incremental
global_route -end_incremental -allow_congestion
stamp "routes taken back from the guides"

# The route's parasitics are written as SPEF and read back for each corner.
# The nets that a repair changes are then estimated from placement, and the
# rest keep the route's parasitics.
set spef_stem $out_dir/6_1_repair_gr
foreach old [glob -nocomplain $spef_stem*.spef] {
  file delete $old
}
estimate_parasitics -global_routing -spef_file $spef_stem.spef
estimate_parasitics -placement
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_name [string tolower $corner]
    set spef_file ${spef_stem}_$corner_name.spef
    set corner_option [list -corner $corner_name]
  } else {
    set spef_file $spef_stem.spef
    set corner_option {}
  }
  if {![file exists $spef_file]} {
    error "no parasitics written for corner $corner ($spef_file)"
  }
  read_spef {*}$corner_option $spef_file
  file delete $spef_file
}
stamp "route parasitics read back"
report_state "global route, read back"

# THE NETLIST BEFORE THE REPAIRS
# Each instance's master and place, and each net's pins, so that the cells
# and nets that the repairs change can be found afterwards.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_net [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_net [$net getName] [net_pins $net]
  }
}

# REPAIRS
# Same order and settings as after the tree: design rules with the scan
# enable free, setup in functional operation, then hold with the scan
# enable free.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
stamp "repair_design done"
report_state "after repair_design"
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 75
stamp "setup repair done"
report_state "after setup repair"
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_utilization 75 -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]
stamp "hold repair done"

# LEGALIZATION
# Cells that the repairs left as they were are locked, so that only new and
# resized cells move and every other net keeps its guides.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_inst $name]} {
    continue
  }
  if {[lindex [dict get $before_inst $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
stamp "legalized, [llength $locked] cells held in place"

# CHANGED NETS
# A net is changed if it is new, if its pins differ, or if one of its cells
# is new, resized or moved.
set changed_insts [dict create]
set new_cells 0
set resized_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_inst $name]} {
    dict set changed_insts $name 1
    incr new_cells
    continue
  }
  lassign [dict get $before_inst $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    dict set changed_insts $name 1
    incr resized_cells
  }
  if {$location ne [$inst getLocation]} {
    dict set changed_insts $name 1
    incr moved_cells
  }
}
set removed_cells [expr {[dict size $before_inst] - ([llength [$block getInsts]] - $new_cells)}]
puts "cells: $new_cells new, $resized_cells resized, $moved_cells moved, $removed_cells removed"

set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend changed_nets $net
  }
}

# Nets still over a slew or capacitance limit after the repairs are given
# guides of their own too. Their parasitics are the global route's, and a
# design repair that estimates them from placement sees no miss there: these
# are nets on the global route's detours.
set limit_file $out_dir/6_1_repair_limits.rpt
report_check_types -max_slew -max_capacitance -violators > $limit_file
set limit_nets [dict create]
set unmatched 0
set handle [open $limit_file]
foreach line [split [read $handle] \n] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set pin_name [lindex $line 0]
  # The database keeps a flattened name's brackets escaped, and the report
  # does not.
  set net NULL
  set slash [string last / $pin_name]
  if {$slash < 0} {
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    }
  } else {
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  if {$net eq "NULL"} {
    incr unmatched
    puts "limit violator not found in the database: $pin_name"
    continue
  }
  dict set limit_nets [$net getName] $net
}
close $handle
if {$unmatched} {
  error "$unmatched slew or capacitance violators not found in the database"
}
set added 0
set changed_names [dict create]
foreach net $changed_nets {
  dict set changed_names [$net getName] 1
}
dict for {name net} $limit_nets {
  if {![dict exists $changed_names $name] && ![$net isSpecial]} {
    lappend changed_nets $net
    incr added
  }
}
puts "nets over a slew or capacitance limit: [dict size $limit_nets], $added of them unchanged by the repairs"

# ROUTE GUIDES
# Each changed net gets, on every layer that its kind of net may use, one
# guide over the box of its pins grown by one global-route cell, and a guide
# on M1 over each pin's cell for the pin's access, as the global router
# writes them. Its old guides stay. The boxes are aligned to the global
# route's cells.
set gcell_x [[$block getGCellGrid] getGridX]
set gcell_y [[$block getGCellGrid] getGridY]
set gcell_w [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]
set gcell_h [expr {[lindex $gcell_y 1] - [lindex $gcell_y 0]}]
set die [$block getDieArea]

proc snap_box {box} {
  upvar #0 gcell_w gcell_w gcell_h gcell_h die die
  lassign $box x0 y0 x1 y1
  set x0 [expr {max([$die xMin], ($x0 / $gcell_w) * $gcell_w)}]
  set y0 [expr {max([$die yMin], ($y0 / $gcell_h) * $gcell_h)}]
  set x1 [expr {min([$die xMax], (($x1 + $gcell_w - 1) / $gcell_w) * $gcell_w)}]
  set y1 [expr {min([$die yMax], (($y1 + $gcell_h - 1) / $gcell_h) * $gcell_h)}]
  return [list $x0 $y0 $x1 $y1]
}

proc layer_range {tech from to} {
  set layers {}
  set on 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] eq $from} {
      set on 1
    }
    if {$on} {
      lappend layers $layer
    }
    if {[$layer getName] eq $to} {
      break
    }
  }
  return $layers
}

set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
# A level may close the top of its routing range to signals
# (signal_top_layer).
set top_layer $max_routing_layer
if {[info exists signal_top_layer]} {
  set top_layer $signal_top_layer
}
set signal_layers [layer_range $tech $min_routing_layer $top_layer]
set clock_layers [layer_range $tech M4 $top_layer]
set clock_access_layers [layer_range $tech $min_routing_layer M3]

proc add_guides {net layers box} {
  set count 0
  set top [lindex $layers end]
  for {set i 0} {$i < [llength $layers]} {incr i} {
    set layer [lindex $layers $i]
    set via_layer [expr {$layer eq $top ? $layer : [lindex $layers [expr {$i + 1}]]}]
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] 0
    incr count
  }
  return $count
}

set guided 0
set guides 0
set clock_guided 0
foreach net $changed_nets {
  set boxes {}
  foreach iterm [$net getITerms] {
    set rect [$iterm getBBox]
    lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  foreach bterm [$net getBTerms] {
    set bbox [$bterm getBBox]
    lappend boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
  if {[llength $boxes] < 2} {
    continue
  }
  set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }
  set span [snap_box [list [expr {int($x0) - $gcell_w}] [expr {int($y0) - $gcell_h}] \
                          [expr {int($x1) + $gcell_w}] [expr {int($y1) + $gcell_h}]]]
  if {[$net getSigType] eq "CLOCK"} {
    set layers $clock_layers
    incr clock_guided
    foreach b $boxes {
      incr guides [add_guides $net $clock_access_layers [snap_box $b]]
    }
  } else {
    set layers $signal_layers
  }
  incr guides [add_guides $net $layers $span]
  foreach b $boxes {
    set guide [odb::dbGuide_create $net $m1 $m2 [odb::new_Rect {*}[snap_box $b]] 0]
    $guide setIsConnectedToTerm 1
    incr guides
  }
  incr guided
}
puts "route guides: $guides added to $guided changed nets ($clock_guided clock nets) of [llength $changed_nets]"
stamp "guides added"

check_placement -verbose
write_db $out_dir/6_1_repair.odb

# REPORTS
# Unchanged nets keep the global route's parasitics; changed ones are
# estimated from placement.
report_state "after the repairs"
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/6_1_repair_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out_dir/6_1_repair_hold.rpt
stamp end
