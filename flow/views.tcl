source flow/setup.tcl
read_db $out_dir/6_final.odb
set view_dir $out_dir/views
file mkdir $view_dir

# The SDC is read without port drivers, which the view would otherwise count
# into every arc. Clocks are propagated, so that the view carries the slice's
# own insertion delay.
set timing_view 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $out_dir/6_final.spef

set corner_name [string tolower $corner]
write_timing_model -library_name ${design}_$corner_name $view_dir/${design}_$corner_name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# TRANSITION LIMIT
# The timing model carries no transition limit, so the top's repair would
# leave the slice's inputs at any slew (2 ns at S5's pins on the third
# build). The view gets the kit's own default limit for its cells, 320 ps.
set lib_file $view_dir/${design}_$corner_name.lib
set lib_channel [open $lib_file r]
set lib_text [read $lib_channel]
close $lib_channel
if {[regsub {\n(\s*)time_unit(\s*):(\s*)"1ps";\n} $lib_text "\n\\1time_unit\\2:\\3\"1ps\";\n\\1default_max_transition : 320;\n" lib_text] != 1} {
  error "$lib_file: no time_unit of 1ps to set the transition limit beside"
}
set lib_channel [open $lib_file w]
puts -nonewline $lib_channel $lib_text
close $lib_channel
