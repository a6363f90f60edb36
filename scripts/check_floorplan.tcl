source flow/setup.tcl
source flow/scan.tcl

# DATABASES
# The stage is named, never guessed, so that a missing database fails.
set stage 4_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
if {![file exists $out_dir/$stage.odb]} {
  error "$design $stage: no database $out_dir/$stage.odb"
}
read_db $out_dir/$stage.odb
set block [ord::get_db_block]
set failures {}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The slice's starting utilization is read from its floorplan database.
if {$design eq "mle_slice"} {
  if {![file exists $out_dir/2_floorplan.odb]} {
    error "$design: no database $out_dir/2_floorplan.odb"
  }
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $out_dir/2_floorplan.odb
  set start_block [[$start_db getChip] getBlock]
}

# A script named by CHECK_DAMAGE breaks the databases in memory before the
# checks, so that each check can be shown to fail. Nothing is written back.
if {[info exists ::env(CHECK_DAMAGE)]} {
  puts "damage: $::env(CHECK_DAMAGE)"
  source $::env(CHECK_DAMAGE)
}

proc check {condition message} {
  global failures
  if {![uplevel 1 [list expr $condition]]} {
    lappend failures $message
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# ROUTING LAYERS
# The flow's layers against the locked limits of the level.
set limits_file [open signoff/$design.limits.toml]
set limits [read $limits_file]
close $limits_file
check [regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer] "no top layer in the limits"
check [regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> top_supply_layer] "no top supply layer in the limits"
# Where the routing range runs above the signals' top layer, each layer above
# it must be closed over the whole die once the power grid is in.
set signal_layer $max_routing_layer
if {[info exists signal_top_layer]} {
  set signal_layer $signal_top_layer
}
check {$signal_layer eq $top_layer} "signals end on $signal_layer, the limits say $top_layer"
set tech [$block getTech]
set die [$block getDieArea]
for {set level [expr {[[$tech findLayer $signal_layer] getRoutingLevel] + 1}]} {$level <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {incr level} {
  if {$stage eq "2_floorplan"} {
    break
  }
  set closed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] == $level
        && [$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set closed 1
    }
  }
  check {$closed} "[[$tech findRoutingLayer $level] getName] is in the routing range but not closed to signals"
}
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? [[[$block getTech] findLayer $top_supply_layer] getRoutingLevel] : $top_level}]
      check {[$layer getRoutingLevel] <= $limit} "pin [$bterm getName] is on [$layer getName], above its top layer"
    }
  }
}
foreach wire_net [$block getNets] {
  foreach swire [$wire_net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[[$block getTech] findLayer $top_supply_layer] getRoutingLevel]} {
        lappend failures "supply wire of [$wire_net getName] on [$layer getName]"
        break
      }
    }
  }
}

# UTILIZATION
# Cells and macros over the core, as placed, fillers left out. The slice
# starts at the specification's 53%, so its floorplan database is measured
# too, and the flow's setting is held to the same figure.
proc utilization {block} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
  }
  return [expr {$used / $core_area}]
}

if {$design eq "mle_slice"} {
  set start_utilization 0.53
  set start [utilization $start_block]
  set placed [utilization $block]
  puts [format "utilization: %.1f%% at the floorplan, %.1f%% at %s" [expr {100 * $start}] [expr {100 * $placed}] $stage]
  check {abs($target_utilization - $start_utilization) < 1e-6} "the flow's target utilization is $target_utilization, not $start_utilization"
  check {abs($start - $start_utilization) <= 0.02} [format "starting utilization %.1f%% is not within 2 points of %.0f%%" [expr {100 * $start}] [expr {100 * $start_utilization}]]
  check {$placed <= $start_utilization + 0.15} [format "placed utilization %.1f%% is too high" [expr {100 * $placed}]]
}

# SLVT SHARE
# Logic cells of this level only, tie cells included. Fillers and decaps
# (CORE SPACER), taps (CORE WELLTAP), antenna cells, macros and slices are
# left out. Clock trees and hold repair add cells after placement, so the
# target is judged on the final database and the placed one gives the early
# figure.
set slvt_limit 0.32
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU}} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$logic_cells ? double($slvt_cells) / $logic_cells : 0.0}]
puts [format "SLVT share: %.1f%% (%d of %d cells)" [expr {100 * $slvt_share}] $slvt_cells $logic_cells]
check {$logic_cells > 0} "no logic cells"
check {$slvt_share <= $slvt_limit} [format "SLVT share %.1f%% of %d cells is above %.0f%%" [expr {100 * $slvt_share}] $logic_cells [expr {100 * $slvt_limit}]]

# KEEP-OUTS
# Every macro has a hard placement blockage around it, and no cell lies in
# it.
set macros_placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros_placed $inst
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
foreach inst $macros_placed {
  set box [$inst getBBox]
  set want [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
  set covered 0
  foreach blockage $blockages {
    lassign $blockage x0 y0 x1 y1
    if {$x0 <= [lindex $want 0] && $y0 <= [lindex $want 1] && $x1 >= [lindex $want 2] && $y1 >= [lindex $want 3]} {
      set covered 1
    }
  }
  check $covered "macro [$inst getName] has no keep-out of $macro_halo um"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros_placed {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax] && [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
      incr intruders
    }
  }
}
check {$intruders == 0} "$intruders cells overlap macros"

# MACRO ORIENTATION
# Never rotated. In the slice each SRAM stands at its edge with its pin edge
# (west in R0, east in MY) toward the logic that owns it, and the two pairs
# face each other.
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 { return west }
    MY { return east }
    default { return none }
  }
}

proc find_macro {block name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ([$inst getName] eq $name || [string match "$name.*" [$inst getName]])} {
      return $inst
    }
  }
  return ""
}

foreach inst $macros_placed {
  check {[$inst getOrient] in {R0 MX MY R180}} "macro [$inst getName] is rotated"
}
if {$design eq "mle_slice"} {
  set edge_gap [expr {round(2.0 * $dbu)}]
  set sides {}
  foreach name {u_mi u_lk u_ds u_ct u_tc} {
    set inst [find_macro $block $name]
    check {$inst ne ""} "no SRAM under $name"
    if {$inst eq ""} {
      continue
    }
    set box [$inst getBBox]
    dict set sides $name [pin_side $inst]
    dict set lefts $name [$box xMin]
    dict set rights $name [$box xMax]
    set at_edge [expr {[$box xMin] - [$core xMin] <= $edge_gap || [$core xMax] - [$box xMax] <= $edge_gap || [$box yMin] - [$core yMin] <= $edge_gap}]
    check $at_edge "$name stands away from the west, south and east edges"
  }
  if {[dict size $sides] == 5} {
    check {[dict get $sides u_mi] eq "east" && [dict get $sides u_lk] eq "west" && [dict get $lefts u_lk] > [dict get $rights u_mi]} "u_mi and u_lk do not face each other"
    check {[dict get $sides u_ct] eq "east" && [dict get $sides u_tc] eq "west" && [dict get $lefts u_tc] > [dict get $rights u_ct]} "u_ct and u_tc do not face each other"
    check {[dict get $sides u_ds] eq "east" && [dict get $lefts u_ct] > [dict get $rights u_ds]} "u_ds does not face desc_update"
    check {[dict get $lefts u_mi] - [$core xMin] <= $edge_gap} "u_mi is not on the west edge"
    check {[$core xMax] - [dict get $rights u_tc] <= $edge_gap} "u_tc is not on the east edge"
  }
} else {
  foreach name $slice_instances index {0 1 2 3 4 5 6 7} {
    set inst [$block findInst $name]
    check {$inst ne "NULL"} "no slice $name"
    if {$inst eq "NULL"} {
      continue
    }
    set want [expr {$index < 6 ? "R0" : "MX"}]
    check {[$inst getOrient] eq $want} "$name is [$inst getOrient], not $want"
  }
}

# CHANNELS
# Neighbouring slices of a leg stand at most 12 um apart.
if {$design eq "mle_top"} {
  set channels {}
  set pairs {0 1 1 2 2 3 3 4 4 5}
  foreach {a b} $pairs {
    set gap [microns [expr {[[[$block findInst [lindex $slice_instances $b]] getBBox] xMin] - [[[$block findInst [lindex $slice_instances $a]] getBBox] xMax]}]]
    lappend channels "S$a-S$b [format %.2f $gap]"
    check {$gap > 0 && $gap <= 12.0} "channel between S$a and S$b is [format %.2f $gap] um"
  }
  set gap [microns [expr {[[[$block findInst [lindex $slice_instances 7]] getBBox] yMin] - [[[$block findInst [lindex $slice_instances 6]] getBBox] yMax]}]]
  lappend channels "S6-S7 [format %.2f $gap]"
  check {$gap > 0 && $gap <= 12.0} "channel between S6 and S7 is [format %.2f $gap] um"
  puts "channels (um): [join $channels {, }]"
}

# OUTLINE
# The slice is a rectangle. The top is an L whose south leg, the hub and S0
# to S5, is about twice as long as its west leg, the hub and S6 and S7. The
# ratio may lie between 1.8 and 2.2, since a slice more or less in the south
# leg moves it by about 0.3. Each slice must lie inside its own leg.
set die [$block getDieArea]
if {$design eq "mle_slice"} {
  check {[[$block getDieAreaPolygon] isRect]} "slice outline is not a rectangle"
} else {
  # The inner corner of the L is the die's only vertex off its bounding box.
  set corner_x ""
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set x [$point getX]
    set y [$point getY]
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set corner_x $x
      set corner_y $y
    }
  }
  if {$corner_x eq ""} {
    error "the die is not an L"
  }
  set south_leg [microns [$die dx]]
  set west_leg [microns [$die dy]]
  set leg_ratio [expr {$south_leg / $west_leg}]
  puts [format "legs: south %.2f um by %.2f um, west %.2f um by %.2f um, ratio %.2f" $south_leg [microns [expr {$corner_y - [$die yMin]}]] $west_leg [microns [expr {$corner_x - [$die xMin]}]] $leg_ratio]
  check {$leg_ratio >= 1.8 && $leg_ratio <= 2.2} [format "south leg %.2f um is %.2f times the west leg %.2f um, not 1.8 to 2.2" $south_leg $leg_ratio $west_leg]
  foreach name $slice_instances index {0 1 2 3 4 5 6 7} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    if {$index < 6} {
      check {[$box xMin] >= $corner_x && [$box yMax] <= $corner_y && [$box xMax] <= [$die xMax]} "$name is not in the south leg"
    } else {
      check {[$box xMax] <= $corner_x && [$box yMin] >= $corner_y && [$box yMax] <= [$die yMax]} "$name is not in the west leg"
    }
  }
}

# PIN SIDES
# Slice: every signal pin on the north edge. Top: each interface on the edge
# of the L that the floorplan gives it, next to the corner.
proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    return ""
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {$design eq "mle_slice"} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [pin_box $block [$bterm getName]]
    check {$box ne "" && [lindex $box 3] == [$die yMax]} "pin [$bterm getName] is not on the north edge"
  }
} else {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set box [pin_box $block $name]
    if {$box eq ""} {
      lappend failures "pin $name is not placed"
      continue
    }
    lassign $box x0 y0 x1 y1
    switch -glob $name {
      hdr_* { set ok [expr {$y1 == $corner_y && $x0 >= $corner_x && $x0 <= $corner_x + round(60 * $dbu)}] }
      res_* { set ok [expr {$x1 == $corner_x && $y0 >= $corner_y && $y0 <= $corner_y + round(60 * $dbu)}] }
      ev_* - app_* - cmd_* { set ok [expr {$x0 == 0 && $y1 <= $corner_y}] }
      ring_* - clk - rst_n - scan_* { set ok [expr {$y0 == 0 && $x1 <= $corner_x}] }
      default { set ok 0 }
    }
    check $ok "pin $name is not on its edge of the L"
  }
}

# SCAN CHAINS
# Each chain runs from scan_in to scan_out through flip-flops of one clock,
# every scan flip-flop is in exactly one chain, and no chain ends on a
# synchronizer's first stage.
# A flip-flop's clock port, traced back through the tree. A built tree with
# its delay buffers is far deeper than the stitching stage's trace allows.
proc clock_root {net} {
  for {set depth 0} {$depth < 1024} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The next scan input on a net, through any buffers and inverters that
# repair has put on it. The chain's end, a port, is returned as its net.
proc scan_next {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || [string match "scan_in*" $pin]} {
          return $iterm
        }
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
          lappend further [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

# The port net that a chain's last output reaches through buffers.
proc scan_end {net index} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend further [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return 0
}

set chained {}
set chain_count 0
foreach {clock chains} $scan_chains {
  foreach index $chains {
    incr chain_count
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set block_count 0
    set last ""
    set clocks {}
    for {set step 0} {$step < 100000} {incr step} {
      set next [scan_next $net]
      if {$next eq ""} {
        break
      }
      set inst [$next getInst]
      if {[[$inst getMaster] isBlock]} {
        set port [string map {scan_in scan_out} [[$next getMTerm] getName]]
        set net [[$inst findITerm $port] getNet]
        incr block_count
        continue
      }
      dict set clocks [clock_root [[$inst findITerm CLK] getNet]] 1
      if {[dict exists $chained $inst]} {
        lappend failures "[$inst getName] is in two chains"
        break
      }
      dict set chained $inst $index
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
    set reaches_out [scan_end $net $index]
    check $reaches_out "chain $index does not reach scan_out\[$index\]"
    check {$length + $block_count > 0} "chain $index holds no flip-flop"
    check {$length == 0 || [dict keys $clocks] eq [list $clock]} "chain $index runs on [dict keys $clocks], not $clock"
    if {$last ne ""} {
      check {[scan_follower $last] eq ""} "chain $index ends on [$last getName], a synchronizer's first stage"
    }
    puts "scan chain $index on $clock: $length flip-flops and $block_count block chains"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained $inst] && [llength $failures] < 50} {
      lappend failures "[$inst getName] is in no chain"
    }
  }
}
check {$scan_flops > 0 && $scan_flops == [dict size $chained]} "[dict size $chained] of $scan_flops scan flip-flops are chained"
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC)} [[$inst getMaster] getName]]} {
    lappend failures "[$inst getName] is not a scan flip-flop"
  }
}

# SCAN PORT LOADS
# The functional mode's setup exceptions on scan ports rest on this. Through
# buffers and inverters, a scan input and a slice's scan output reach only
# scan inputs of flip-flops and slices and the scan output ports.
proc scan_stray_loads {net} {
  set stray {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {$pin eq "SI" || ([$master isBlock] && [string match "scan_in*" $pin])} {
          continue
        }
        if {[regexp {^(BUF|INV)} [$master getName]]} {
          lappend further [[[$iterm getInst] findITerm Y] getNet]
          continue
        }
        lappend stray "[[$iterm getInst] getName]/$pin"
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![string match "scan_out*" [$bterm getName]]} {
          lappend stray [$bterm getName]
        }
      }
    }
    set nets $further
  }
  return $stray
}
set scan_sources {}
foreach bterm [$block getBTerms] {
  if {[string match "scan_in*" [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend scan_sources [$bterm getName] [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match "scan_out*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend scan_sources "[$inst getName]/[[$iterm getMTerm] getName]" [$iterm getNet]
    }
  }
}
foreach {source net} $scan_sources {
  set stray [scan_stray_loads $net]
  check {[llength $stray] == 0} "scan source $source reaches [lindex $stray 0], which is no scan input"
}
puts "scan port loads: [expr {[llength $scan_sources] / 2}] scan sources reach scan inputs only"

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "$design $stage: [llength $failures] floorplan and scan checks failed"
}
puts "$design $stage: floorplan and scan targets met ($chain_count chains, $scan_flops scan flip-flops)"
