include = "signoff/semeru_ssm_eco1.limits.toml"
name = "semeru_ssm_eco1"
design = "eco/design.json"

# a flat block of 83,000 cells after the tree and repair
patience = 2

# reg_clk is divided from clk's source outside the block and keeps its phase
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/eco1/flow/synth.v"
odb = "build/eco1/flow/final.odb"
gds = "build/eco1/flow/final.gds"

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
reason = "port resets, asynchronous assert, each released through its own two-flop synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from reg_clk to clk"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers are word aligned and at most 16 bits wide, so the byte offset and the upper data bytes are not read"

# saturation flag runs, beside the twelve runs of release 1.2, which keep their stimulus and outputs
[[extra_bench]]
top = "semeru_ssm_tb"
files = ["build/eco1/src/tb/semeru_ssm_tb.v"]
plusargs = ["+test=flag_score", "+test=flag_key", "+test=flag_state", "+test=flag_carry", "+test=flag_out",
            "+test=flag_update", "+test=flag_quiet", "+test=flag_strobe", "+test=flag_meet", "+test=flag_core_reset",
            "+test=flag_reg_reset"]
timescale = "1ns/1ps"

# the ECO on release 1.2's routed database
# The exceptions are the cells that build/eco1/flow/reports/eco1_cells.txt lists: the 29 cells of the
# old STATUS read path that the patched read logic leaves without loads (24 gates and 5 hold buffers),
# and the 36 new flops, which hang on existing leaves of the trees.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_103198_", "_103199_", "_103200_", "_103201_", "_103202_", "_103203_",
    "_103204_", "_103205_", "_103206_", "_103207_", "_103208_", "_103209_",
    "_103210_", "_103214_", "_103218_", "_103219_", "_103220_", "_103221_",
    "_103222_", "_103223_", "_103224_", "_103225_", "_103226_", "_103227_",
    "hold20193", "hold20194", "hold20232", "hold20289", "hold20290",
    "carry_saturation_reg", "clear_saturation[0]_reg", "clear_saturation[1]_reg",
    "clear_saturation[2]_reg", "clear_saturation[3]_reg", "clear_saturation[4]_reg",
    "clear_saturation[5]_reg", "key_saturation_reg", "out_saturation_reg",
    "saturation[0]_reg", "saturation[1]_reg", "saturation[2]_reg",
    "saturation[3]_reg", "saturation[4]_reg", "saturation[5]_reg",
    "score_saturation_reg", "state_saturation_reg", "u_combine.g_lane[0].u_lane.saturation_reg",
    "u_combine.g_lane[1].u_lane.saturation_reg", "u_combine.round_control[21]_reg", "u_combine.round_control[22]_reg",
    "u_combine.round_control[23]_reg", "u_combine.round_control[24]_reg", "u_combine.u_weighted_key.feature_saturation[0]_reg",
    "u_combine.u_weighted_key.feature_saturation[1]_reg", "u_combine.u_weighted_key.feature_saturation[2]_reg", "u_combine.u_weighted_key.feature_saturation[3]_reg",
    "u_combine.update_saturation_reg", "u_operand_net.row_saturation[0]_reg", "u_operand_net.row_saturation[1]_reg",
    "u_operand_net.row_saturation[2]_reg", "u_operand_net.row_saturation[3]_reg", "u_operand_net.row_saturation[4]_reg",
    "u_operand_net.row_saturation[5]_reg", "u_operand_net.row_saturation[6]_reg", "u_operand_net.row_saturation[7]_reg",
]
reason = "a functional ECO on the signed-off routed database of release 1.2: the cells of the old read path of STATUS[9:4] are removed, and the new flag, detection, clear and control flops join the clock trees on existing leaves"

# size of the ECO, set from its patch before its first build and not changed by a build's result
# Added: 673 cone cells and 36 flops from the patched netlist, one isolation buffer for each of the 400
# release nets that the cones read, 60 hold buffers and no slew buffer. Removed: the 29 cells of the old
# read path of STATUS[9:4]. Resized: 94 start cells that take a faster Vt for the one more load on their
# paths. Rerouted: the 2,681 nets of the patch's routing and the 104 of the hold repair's.
[[goal]]
figure = "cells_added"
max = 1169

[[goal]]
figure = "cells_removed"
max = 29

[[goal]]
figure = "cells_resized"
max = 94

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2785
