source flow/setup.tcl
read_db $out_dir/4_place.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use [get_lib_cells $dont_use_cells]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flip-flops. Their clock pins are taken off the clock net
# for the build and hung on the nearest leaf of the register tree after it.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $macros [[$inst getMaster] getName]] < 0} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_pins $iterm [$iterm getNet]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [expr {[llength $sram_pins] / 2}]"

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, and not with the
# platform's average clock resistance.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-$max_routing_layer -signal $min_routing_layer-$max_routing_layer
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $clock_root_buffer -buf_list $clock_buffers

# Each SRAM's clock pin joins the leaf net whose driver is nearest.
proc leaf_nets {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match CLKBUF* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend leaves {*}[leaf_nets $out]
      }
    } else {
      set drives_register 1
    }
  }
  if {$drives_register} {
    lappend leaves $net
  }
  return $leaves
}
foreach {iterm net} $sram_pins {
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best {}
  set best_distance {}
  foreach leaf [leaf_nets $net] {
    set output [$leaf getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set driver [$output getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of [$net getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName] clock on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}

# TIMING AFTER THE TREE
# The constraints are read again once the tree is built, so that the port
# delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
# Setup is repaired in functional operation. Hold is repaired with the scan
# enable free, so that the shift paths between neighbouring flip-flops get
# their delay too.
legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
unset_case_analysis [get_ports scan_en]
# At its buffer limit the hold repair stops with an error (RSZ-0060); the
# stage goes on, and what is left stands in its hold report.
if {[catch {repair_timing -hold -hold_margin 15 -max_utilization 70 -max_buffer_percent 30} message]} {
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  puts "hold repair stopped at its buffer limit: $message"
}
set_case_analysis 0 [get_ports scan_en]
legalize
optimize_mirroring
check_placement -verbose
global_connect

write_db $out_dir/5_cts.odb

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out_dir/5_cts_hold.rpt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
