# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# MODE
# Functional operation holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mle_common.sdc]

# CORE PORTS
# Every slice port faces a register at the top. The top's side gets 60% of
# the period (705 ps) for its wire along the spine and the skew between the
# levels, and the slice keeps 471 ps. The reset is the exception: it comes
# from the top's reset tree, whose register for each slice sits beside that
# slice, so the top's side gets 500 ps and the slice keeps 676 ps to fan it
# out to every register and clock-gate enable (*Slice port budgets*).
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {slice_id* hdr_valid hdr_data* ev_valid ev_data* ev_loop_valid ev_loop_data* app_valid app_data* res_credit cmd_credit}]
set_input_delay {*}$core_clock -max 500 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set core_outputs [get_ports {hdr_credit ev_credit ev_loop_credit app_credit res_valid res_data* cmd_valid cmd_data*}]
set_input_delay {*}$core_clock -max 705 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 705 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# RING PORTS
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_i_valid ring_i_data* ring_o_ready}]
set ring_outputs [get_ports {ring_i_ready ring_o_valid ring_o_data*}]
set_input_delay {*}$ring_clock -max 3000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 3000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# TEST PORTS
set_input_delay {*}$core_clock -max 588 [get_ports {scan_en scan_in[0]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[0]}]
set_output_delay {*}$core_clock -max 588 [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring_clock -max 2500 [get_ports {scan_in[1]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_clock -max 2500 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[1]}]

# SCAN PATHS
# Scan paths shift only with scan_en high, which functional operation never
# has, so their setup is checked in the shift mode alone. Hold stays checked.
# The floorplan check's scan port loads prove that these nets reach nothing
# but scan inputs and scan output ports.
set_false_path -setup -from [get_ports scan_in*]
# As above, for the chain ends.
set_false_path -setup -to [get_ports scan_out*]

# CLOCK CROSSINGS
# The clocks are asynchronous. A ring access crosses by a four-phase handshake
# with its flit held stable, so each direction is bounded to one core period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bounded like the other direction, for the same handshake.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The slice number is tied at the top and never changes, yet its input delay
# counts from the core clock's mean arrival, which the bound above would
# charge to the ring side. It gets the core period beyond that arrival.
set_max_delay 1600 -ignore_clock_latency -from [get_ports slice_id*] -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
