# SYNTHESIS
set synth_vt {L R SL}
set synth_period_ps 1176
set synth_blackboxes {}
set synth_blackbox_parameters {}
set block_views {}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# CONSTRAINTS
set sdc_func constraints/mle_slice_func.sdc

# FLOORPLAN
set core_width {}
set core_height {}
set core_aspect [expr {128.0 / 122.0}]
set core_margin 2.16
set target_utilization 0.53
set macro_halo 1.08
set back_gap 2.16
set desc_room 4.32
set tap_distance 25

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set pin_layer M5
# The global and detailed router's settings are in flow/mle_slice_route.tcl.

# POWER GRID
set power_pin_layer M6
set strap_pitch 5.4
# The M5 straps feed the rails. At the M6 pitch of 5.4 um the static drop was
# 0.553% (VDD) and 0.509% (VSS) against 0.5%, at a few clock buffers, most of
# it along the M1 and M2 rails between straps; a probe on the routed slice
# with the grid rebuilt at 2.7 um had 46% less worst drop than at 5.4 um
# (run record *Third build of both levels*).
set m5_strap_pitch 2.7

# PLACEMENT
# Cells take 39% of the area outside the SRAMs. At a density of 0.65 they
# packed around the descriptor SRAM's pins, where global routing overflowed.
set place_density 0.5

# SCAN
set scan_chains {clk {0} ring_clk {1}}
set scan_row_pitch 5.4
set scan_blocks {}
set block_scan_chains {}

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
