yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
source flow/$design.vars.tcl

# LIBRARIES
# Every cell is mapped at the slow corner. The first threshold voltage in the
# list gives the flip-flops, ties and buffers.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt $synth_vt {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend cell_libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$release.lib.gz
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set first_vt [lindex $synth_vt 0]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${first_vt}VT_SS_nldm_220123.lib

foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $macros {
  read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, so it is never used. The kit's own exclusions
# (the xp and x1p cells, scan flops and clock gates) are kept.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# RTL
# The file list is the design description's, so synthesis and sign-off read
# the same sources.
set json_file [open designs/$design.json]
set json_text [read $json_file]
close $json_file
regexp {"files"\s*:\s*\[([^\]]*)\]} $json_text -> file_block
set rtl_files [regexp -all -inline {[^"\s,]+\.s?v} $file_block]

set slang_args [list --top $design --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend slang_args -G $parameter
  }
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# A hardened block is built with its own defaults, so its instances carry no
# parameter values into the netlist.
foreach {module parameters} $synth_blackbox_parameters {
  foreach parameter $parameters {
    setparam -unset $parameter t:$module
  }
}

# KEPT REGISTERS
# A level may name cells that synthesis must not merge (synth_keep_cells, a
# selection), such as a registered fan-out whose copies hold equal values.
if {[info exists synth_keep_cells]} {
  yosys proc
  yosys setattr -set keep 1 $synth_keep_cells
}

# GENERIC SYNTHESIS
# State machines keep the RTL's encoding and names (-nofsm), so that each
# state register of the netlist has its partner in the RTL for the RTL
# comparison of sign-off.
synth -top $design -flatten -noabc -nofsm -run :fine
synth -top $design -flatten -noabc -nofsm -run fine:check
opt -purge

# FLIP-FLOPS
# Registers are named after the signal that they hold, which keeps the
# netlist comparable with the RTL.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# MAPPING
# ABC maps for delay against the core period, with no adder cells.
setundef -zero
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}
set constraint_file $out_dir/abc.constr
set constraint_channel [open $constraint_file w]
puts $constraint_channel "set_driving_cell BUFx2_ASAP7_75t_$first_vt"
puts $constraint_channel "set_load 3.898"
close $constraint_channel
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_vt H -locell TIELOx1_ASAP7_75t_$first_vt L
insbuf -buf BUFx2_ASAP7_75t_$first_vt A Y

# REPORTS
tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# CELL COUNT
# Logic cells are every standard cell but buffers and ties. SLVT is held to
# 32% of all cells.
set counts [dict create all 0 buffers 0 ties 0 flops 0 clock_gates 0 slvt 0 macros 0]
set stat_file [open $out_dir/synth_stat.txt]
foreach line [split [read $stat_file] \n] {
  if {[regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count cell]} {
    if {$cell in $macros || $cell in $synth_blackboxes} {
      dict incr counts macros $count
      continue
    }
    if {![string match *_ASAP7_75t_* $cell]} {
      continue
    }
    dict incr counts all $count
    if {[string match BUF* $cell]} {
      dict incr counts buffers $count
    }
    if {[string match TIE* $cell]} {
      dict incr counts ties $count
    }
    if {[string match DFF* $cell]} {
      dict incr counts flops $count
    }
    if {[string match ICG* $cell]} {
      dict incr counts clock_gates $count
    }
    if {[string match *_SL $cell]} {
      dict incr counts slvt $count
    }
  }
}
close $stat_file
set logic [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties]}]
set summary [open $out_dir/synth_cells.txt w]
puts $summary "cells [dict get $counts all]"
puts $summary "logic_cells $logic"
puts $summary "buffers [dict get $counts buffers]"
puts $summary "flip_flops [dict get $counts flops]"
puts $summary "clock_gates [dict get $counts clock_gates]"
puts $summary "macros [dict get $counts macros]"
puts $summary [format "slvt_share %.3f" [expr {double([dict get $counts slvt]) / [dict get $counts all]}]]
close $summary
if {[dict get $counts slvt] > 0.32 * [dict get $counts all]} {
  error "SLVT cells are over 32% of all cells"
}

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
