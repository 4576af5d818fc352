include = "signoff/hsr_top.limits.toml"
design = "designs/hsr_top.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/hsr_top/1_synth.v"
odb = "build/hsr_top/6_final.odb"
gds = "build/hsr_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsr_top.sdc"]
vars = { HSR_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hsr_top.sdc"]
vars = { HSR_MODE = "shift" }

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/views/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "hsr_eval"
lef = "build/hsr_eval/views/hsr_eval.lef"
gds = "build/hsr_eval/6_final.gds"
lib = { slow = "build/hsr_eval/views/hsr_eval_ss.lib", typical = "build/hsr_eval/views/hsr_eval_tt.lib", fast = "build/hsr_eval/views/hsr_eval_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched by placement after synthesis"
