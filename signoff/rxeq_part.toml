include = "signoff/rxeq_part.limits.toml"
design = "designs/rxeq_part.json"

[files]
synth = "build/rxeq_part/synth.v"
odb = "build/rxeq_part/final.odb"
gds = "build/rxeq_part/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rxeq_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_part/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rxeq_part/mbist.sdc"]

# Partition budget: the top keeps 60% of the period on every crossing.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["sb_data[30]", "sb_data[31]"]
reason = "a packet word holds five 6-bit soft bits in bits 29:0 and bits 31:30 are zero by the packet format"

[[allow]]
what = "unread_input"
names = ["cfg_data[8]", "cfg_data[9]", "cfg_data[10]", "cfg_data[11]", "cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "the configuration bus carries 16 bits and no partition register is wider than 8 (CARRIER_EN)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# The workload run goes on with a lagged-carrier phase after its main part,
# so power takes its activity up to the end of the main part alone.
[power]
to_ns = "workload_end_ns"
