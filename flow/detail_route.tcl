source flow/setup.tcl
source flow/${design}_route.tcl
# A level may route from another stage's database than the global route's
# (ROUTE_INPUT, in the level's folder).
set route_input 6_1_global.odb
if {[info exists ::env(ROUTE_INPUT)]} {
  set route_input $::env(ROUTE_INPUT)
}
read_db $out_dir/$route_input
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set_routing_layers -clock M4-$max_routing_layer -signal $min_routing_layer-$max_routing_layer
# A level may stop the router after a given iteration
# (detail_route_end_iteration); what is left stands in its report.
set end_iteration {}
if {[info exists detail_route_end_iteration]} {
  set end_iteration [list -droute_end_iter $detail_route_end_iteration]
}
detailed_route -output_drc $out_dir/6_route_drc.rpt -output_maze $out_dir/6_maze.log {*}$end_iteration -verbose 1

write_db $out_dir/6_2_detail.odb

# ANTENNAS
# The kit has no antenna rules and no diode cell, so the check is a report.
check_antennas -report_file $out_dir/6_antennas.rpt

# FILLER
# A gap takes the implant of the cells beside it, so a filler of every
# threshold voltage is offered.
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $out_dir/6_route.odb
