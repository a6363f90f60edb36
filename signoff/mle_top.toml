include = ["signoff/mle_top.limits.toml", "signoff/mle_top.sources.toml"]
design = "designs/mle_top.json"
patience = 4

[files]
synth = "build/mle_top/1_synth.v"
odb = "build/mle_top/6_final.odb"
gds = "build/mle_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mle_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mle_top_shift.sdc"]

# SCAN
# Chains are stitched by location after placement, so the synthesized netlist
# has plain flip-flops and the RTL's scan outputs are tied.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "mle_slice"
lef = "build/mle_slice/views/mle_slice.lef"
gds = "build/mle_slice/6_final.gds"
lib = { slow = "build/mle_slice/views/mle_slice_ss.lib", typical = "build/mle_slice/views/mle_slice_tt.lib", fast = "build/mle_slice/views/mle_slice_ff.lib" }
