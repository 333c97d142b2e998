include = "signoff/srg.limits.toml"
design = "design.json"

# about 82,000 cells after global route and 12 macros: every tool gets four times its usual time-out
patience = 4

# core_clk and cfg_clk come from one divider and rise together
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/srg/synth.v"
odb = "build/srg/final.odb"
gds = "build/srg/final.gds"

# The technology LEF without M8, M9, V7 and V8, written by the flow's setup
[platform]
lef = ["build/kit/asap7_tech_m7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into eight chains after synthesis"

# reset pins enter through two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized by srg_reset_sync"

# Shift mode leaves scan_en free (constraints/shift.sdc), so the synchronizers' first flip-flops take
# the reset pins at D in that mode too
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_core_reset_sync.rst_meta", "u_cfg_reset_sync.rst_meta"]
modes = ["shift"]
reason = "asynchronous reset pins, synchronized by srg_reset_sync; shift mode leaves scan_en free, so the synchronizers' D inputs take them as in func"

# Registers are 32-bit words, so the two low address bits are not decoded, and a group is
# classified by its lane 0 K flag alone, so the K flags of lanes 1 to 3 are never read
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
         "up_k[1]", "up_k[2]", "up_k[3]", "up_k[5]", "up_k[6]", "up_k[7]",
         "up_k[9]", "up_k[10]", "up_k[11]", "up_k[13]", "up_k[14]", "up_k[15]"]
reason = "word-wide registers ignore the byte address bits, and only lane 0's K flag classifies a group (doc/plan.rst, Symbols, slots and groups; doc/interface.rst)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI access gets an OKAY response (doc/interface.rst)"
