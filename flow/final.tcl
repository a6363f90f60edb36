source flow/setup.tcl
# The slice's final stage reads its timing ECO (6_eco.odb), the top's its
# detailed route.
read_db $out_dir/$::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# OUTPUTS
write_db $out_dir/6_final.odb
write_verilog $out_dir/6_final.v
write_def $out_dir/6_final.def
write_sdc -no_timestamp $out_dir/6_final.sdc

# EXTRACTION
# The platform's rules have one process corner, so the same parasitics serve
# the slow and the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner_name [string tolower $corners] {
  if {[llength $corners] > 1} {
    read_spef -corner $corner_name $out_dir/6_final.spef
  } else {
    read_spef $out_dir/6_final.spef
  }
}

# PORT DELAYS
# The constraints are read again on the extracted wires, so that the port
# delays count from the same register as in sign-off (at_mean_arrival), and
# the SPEF once more for the loads that they set.
read_sdc $sdc_func
set_propagated_clock [all_clocks]
foreach corner_name [string tolower $corners] {
  if {[llength $corners] > 1} {
    read_spef -corner $corner_name $out_dir/6_final.spef
  } else {
    read_spef $out_dir/6_final.spef
  }
}

# REPORTS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/6_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/6_final_electrical.rpt
report_clock_skew -digits 1
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
