include = "signoff/pucch_rx.limits.toml"
design = "design.json"
# aclk comes from the source of clk_core at half its rate and in phase, so their crossings are timed as ordinary paths
related_clocks = [["clk_core", "aclk"]]

[files]
synth = "build/synth/pucch_rx.v"
def = "build/flow/results/asap7/pucch_rx/base/6_final.def"
gds = "build/flow/results/asap7/pucch_rx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot"]
reason = "AXI4-Lite protection attributes are accepted and do not change any access"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other; transparent while the clock is low, they hold the last bit of the first domain for half a cycle"

[[mutants.keep]]
module = "mtx_solve"
reason = "tool: the Yosys reading of write_data drops the dynamic part-select writes of the weight word (data[32*slot+16 +: 16] and its pair under a clear branch), so every weight and SINR differs with no mutant on; the RTL as written matches the model"

[[mutants.keep]]
module = "re_ingest"
reason = "tool: the Yosys reading of the beat assembly drops the dynamic part-select writes vector_low[64*context_beat +: 64] and parity_low[4*context_beat +: 4], so the stored vectors differ with no mutant on; the RTL as written matches the model"
