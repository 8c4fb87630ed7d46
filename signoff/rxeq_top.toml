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

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register file answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is zero"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word at an aligned address, so the byte offset within the word is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no writable register holds a bit above bit 7 (CARRIER_EN, SOFT_SHIFT, TS_SEL), so only the low byte and its strobe are written"

# CROSSINGS
# The resets are asynchronous at the top pins and each enters its own
# two-stage synchronizer. The partitions synchronize rst_n inside.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_reg", "u_core_reset.stage2_reg"]
reason = "core reset, asserted asynchronously and released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_axi_reset.stage1_reg", "u_axi_reset.stage2_reg"]
reason = "AXI reset, asserted asynchronously and released through u_axi_reset"

# In shift, test_mode bypasses the reset synchronizers and scan_en is left
# free, so the reset pins reach the flops' reset pins and the reset views
# directly, and mbist_en reaches its synchronizer. The tester holds both
# resets released and mbist_en low while it shifts and captures.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "aresetn"]
reason = "reset synchronizers bypassed by test_mode; both resets held released by the tester during scan"

[[crossing]]
scheme = "synchroniser"
modes = ["shift"]
from = ["mbist_en"]
to = ["u_mbist_top.u_enable_sync.stage1_reg"]
reason = "memory BIST enable, asynchronous at the pin, through its two-stage synchronizer"

# Bits 31:30 of a partition's packet word are tied low inside the partition,
# so its timing view gives them no arc and they read as asynchronous.
[[crossing]]
scheme = "static"
from = ["u_part*.sb_data[30]", "u_part*.sb_data[31]"]
reason = "constant zero by the packet format, a constant output of the partition"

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

# The workload run goes on with a lagged-carrier phase after its main part,
# so power takes its activity up to the end of the main part alone.
[power]
to_ns = "workload_end_ns"
