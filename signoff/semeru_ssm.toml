include = "signoff/semeru_ssm.limits.toml"
design = "design.json"

# a flat block of 83,000 cells after the tree and repair
patience = 2

# reg_clk is divided from clk's source outside the block and keeps its phase
related_clocks = [["clk", "reg_clk"]]

[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into 16 chains after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "port resets, each asserted and released through its own two-flop synchronizer on its own clock"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from reg_clk to clk"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers are word aligned and at most 16 bits wide, so the byte offset and the upper data bytes are not read"

# the bench's runs beyond the twelve of the design file: two more stall seeds, the resets in mid-traffic
# with a waiting transfer, and the saturation flags
[[extra_bench]]
top = "semeru_ssm_tb"
files = ["tb/semeru_ssm_tb.v"]
plusargs = ["+test=stalls +seed=2", "+test=stalls +seed=3", "+test=core_reset", "+test=reg_reset", "+test=flag_score", "+test=flag_key", "+test=flag_state", "+test=flag_carry", "+test=flag_out", "+test=flag_update", "+test=flag_quiet", "+test=flag_strobe", "+test=flag_meet", "+test=flag_core_reset", "+test=flag_reg_reset"]
timescale = "1ns/1ps"
