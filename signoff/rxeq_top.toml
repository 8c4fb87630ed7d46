include = "signoff/rxeq_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/rxeq_top/synth.v"
odb = "build/rxeq_top/final.odb"
gds = "build/rxeq_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "rxeq_part"
lef = "build/rxeq_part/views/rxeq_part.lef"
gds = "build/rxeq_part/final.gds"
lib = { slow = "build/rxeq_part/views/rxeq_part_slow.lib", typical = "build/rxeq_part/views/rxeq_part_typ.lib", fast = "build/rxeq_part/views/rxeq_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rxeq_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rxeq_top/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# The partition is built with 8 lanes; this run holds the 16-lane build to
# the same soft bits and the latency limit.
[[extra_bench]]
top = "rxeq_bench"
files = ["tb/rxeq_bench.sv"]
plusargs = ["+test=workload"]
defines = ["RXEQ_ACS_LANES=16"]
