include = "signoff/hsr_top.limits.toml"
design = "designs/hsr_top.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/hsr_top/1_synth.v"
odb = "build/hsr_top/6_final.odb"
gds = "build/hsr_top/6_final.gds"

# Supply bumps: 16 um pads on M9, each rail on a 50 um grid with VSS offset by
# 25 um in both directions, fed at three points on every strap of the rail
# under a pad
[power]
sources.VDD = [["M9", 26.356, 21.800], ["M9", 26.356, 27.800], ["M9", 26.356, 33.800], ["M9", 37.156, 21.800], ["M9", 37.156, 27.800], ["M9", 37.156, 33.800], ["M9", 80.356, 21.800], ["M9", 80.356, 27.800], ["M9", 80.356, 33.800], ["M9", 134.356, 21.800], ["M9", 134.356, 27.800], ["M9", 134.356, 33.800], ["M9", 177.556, 21.800], ["M9", 177.556, 27.800], ["M9", 177.556, 33.800], ["M9", 188.356, 21.800], ["M9", 188.356, 27.800], ["M9", 188.356, 33.800], ["M9", 26.356, 71.800], ["M9", 26.356, 77.800], ["M9", 26.356, 83.800], ["M9", 37.156, 71.800], ["M9", 37.156, 77.800], ["M9", 37.156, 83.800], ["M9", 80.356, 71.800], ["M9", 80.356, 77.800], ["M9", 80.356, 83.800], ["M9", 134.356, 71.800], ["M9", 134.356, 77.800], ["M9", 134.356, 83.800], ["M9", 177.556, 71.800], ["M9", 177.556, 77.800], ["M9", 177.556, 83.800], ["M9", 188.356, 71.800], ["M9", 188.356, 77.800], ["M9", 188.356, 83.800], ["M9", 26.356, 121.800], ["M9", 26.356, 127.800], ["M9", 26.356, 133.800], ["M9", 37.156, 121.800], ["M9", 37.156, 127.800], ["M9", 37.156, 133.800], ["M9", 80.356, 121.800], ["M9", 80.356, 127.800], ["M9", 80.356, 133.800], ["M9", 134.356, 121.800], ["M9", 134.356, 127.800], ["M9", 134.356, 133.800], ["M9", 177.556, 121.800], ["M9", 177.556, 127.800], ["M9", 177.556, 133.800], ["M9", 188.356, 121.800], ["M9", 188.356, 127.800], ["M9", 188.356, 133.800], ["M9", 26.356, 171.800], ["M9", 26.356, 177.800], ["M9", 26.356, 183.800], ["M9", 37.156, 171.800], ["M9", 37.156, 177.800], ["M9", 37.156, 183.800], ["M9", 80.356, 171.800], ["M9", 80.356, 177.800], ["M9", 80.356, 183.800], ["M9", 134.356, 171.800], ["M9", 134.356, 177.800], ["M9", 134.356, 183.800], ["M9", 177.556, 171.800], ["M9", 177.556, 177.800], ["M9", 177.556, 183.800], ["M9", 188.356, 171.800], ["M9", 188.356, 177.800], ["M9", 188.356, 183.800], ["M9", 26.356, 221.800], ["M9", 26.356, 227.800], ["M9", 26.356, 233.800], ["M9", 37.156, 221.800], ["M9", 37.156, 227.800], ["M9", 37.156, 233.800], ["M9", 80.356, 221.800], ["M9", 80.356, 227.800], ["M9", 80.356, 233.800], ["M9", 134.356, 221.800], ["M9", 134.356, 227.800], ["M9", 134.356, 233.800], ["M9", 177.556, 221.800], ["M9", 177.556, 227.800], ["M9", 177.556, 233.800], ["M9", 188.356, 221.800], ["M9", 188.356, 227.800], ["M9", 188.356, 233.800], ["M9", 26.356, 271.800], ["M9", 26.356, 277.800], ["M9", 26.356, 283.800], ["M9", 37.156, 271.800], ["M9", 37.156, 277.800], ["M9", 37.156, 283.800], ["M9", 80.356, 271.800], ["M9", 80.356, 277.800], ["M9", 80.356, 283.800], ["M9", 134.356, 271.800], ["M9", 134.356, 277.800], ["M9", 134.356, 283.800], ["M9", 177.556, 271.800], ["M9", 177.556, 277.800], ["M9", 177.556, 283.800], ["M9", 188.356, 271.800], ["M9", 188.356, 277.800], ["M9", 188.356, 283.800], ["M9", 26.356, 321.800], ["M9", 26.356, 327.800], ["M9", 26.356, 333.800], ["M9", 37.156, 321.800], ["M9", 37.156, 327.800], ["M9", 37.156, 333.800], ["M9", 80.356, 321.800], ["M9", 80.356, 327.800], ["M9", 80.356, 333.800], ["M9", 134.356, 321.800], ["M9", 134.356, 327.800], ["M9", 134.356, 333.800], ["M9", 177.556, 321.800], ["M9", 177.556, 327.800], ["M9", 177.556, 333.800], ["M9", 188.356, 321.800], ["M9", 188.356, 327.800], ["M9", 188.356, 333.800], ["M9", 26.356, 371.800], ["M9", 26.356, 377.800], ["M9", 26.356, 383.800], ["M9", 37.156, 371.800], ["M9", 37.156, 377.800], ["M9", 37.156, 383.800], ["M9", 80.356, 371.800], ["M9", 80.356, 377.800], ["M9", 80.356, 383.800], ["M9", 134.356, 371.800], ["M9", 134.356, 377.800], ["M9", 134.356, 383.800], ["M9", 177.556, 371.800], ["M9", 177.556, 377.800], ["M9", 177.556, 383.800], ["M9", 188.356, 371.800], ["M9", 188.356, 377.800], ["M9", 188.356, 383.800], ["M9", 26.356, 421.800], ["M9", 26.356, 427.800], ["M9", 26.356, 433.800], ["M9", 37.156, 421.800], ["M9", 37.156, 427.800], ["M9", 37.156, 433.800], ["M9", 80.356, 421.800], ["M9", 80.356, 427.800], ["M9", 80.356, 433.800], ["M9", 134.356, 421.800], ["M9", 134.356, 427.800], ["M9", 134.356, 433.800], ["M9", 177.556, 421.800], ["M9", 177.556, 427.800], ["M9", 177.556, 433.800], ["M9", 188.356, 421.800], ["M9", 188.356, 427.800], ["M9", 188.356, 433.800], ["M9", 26.356, 471.800], ["M9", 26.356, 477.800], ["M9", 26.356, 483.800], ["M9", 37.156, 471.800], ["M9", 37.156, 477.800], ["M9", 37.156, 483.800], ["M9", 80.356, 471.800], ["M9", 80.356, 477.800], ["M9", 80.356, 483.800], ["M9", 134.356, 471.800], ["M9", 134.356, 477.800], ["M9", 134.356, 483.800], ["M9", 177.556, 471.800], ["M9", 177.556, 477.800], ["M9", 177.556, 483.800], ["M9", 188.356, 471.800], ["M9", 188.356, 477.800], ["M9", 188.356, 483.800], ["M9", 26.356, 521.800], ["M9", 26.356, 527.800], ["M9", 26.356, 533.800], ["M9", 37.156, 521.800], ["M9", 37.156, 527.800], ["M9", 37.156, 533.800], ["M9", 80.356, 521.800], ["M9", 80.356, 527.800], ["M9", 80.356, 533.800], ["M9", 134.356, 521.800], ["M9", 134.356, 527.800], ["M9", 134.356, 533.800], ["M9", 177.556, 521.800], ["M9", 177.556, 527.800], ["M9", 177.556, 533.800], ["M9", 188.356, 521.800], ["M9", 188.356, 527.800], ["M9", 188.356, 533.800], ["M9", 26.356, 571.800], ["M9", 26.356, 577.800], ["M9", 26.356, 583.800], ["M9", 37.156, 571.800], ["M9", 37.156, 577.800], ["M9", 37.156, 583.800], ["M9", 80.356, 571.800], ["M9", 80.356, 577.800], ["M9", 80.356, 583.800], ["M9", 134.356, 571.800], ["M9", 134.356, 577.800], ["M9", 134.356, 583.800], ["M9", 177.556, 571.800], ["M9", 177.556, 577.800], ["M9", 177.556, 583.800], ["M9", 188.356, 571.800], ["M9", 188.356, 577.800], ["M9", 188.356, 583.800]]
sources.VSS = [["M9", 56.036, 46.800], ["M9", 56.036, 52.800], ["M9", 56.036, 58.800], ["M9", 110.036, 46.800], ["M9", 110.036, 52.800], ["M9", 110.036, 58.800], ["M9", 153.236, 46.800], ["M9", 153.236, 52.800], ["M9", 153.236, 58.800], ["M9", 164.036, 46.800], ["M9", 164.036, 52.800], ["M9", 164.036, 58.800], ["M9", 207.236, 46.800], ["M9", 207.236, 52.800], ["M9", 207.236, 58.800], ["M9", 56.036, 96.800], ["M9", 56.036, 102.800], ["M9", 56.036, 108.800], ["M9", 110.036, 96.800], ["M9", 110.036, 102.800], ["M9", 110.036, 108.800], ["M9", 153.236, 96.800], ["M9", 153.236, 102.800], ["M9", 153.236, 108.800], ["M9", 164.036, 96.800], ["M9", 164.036, 102.800], ["M9", 164.036, 108.800], ["M9", 207.236, 96.800], ["M9", 207.236, 102.800], ["M9", 207.236, 108.800], ["M9", 56.036, 146.800], ["M9", 56.036, 152.800], ["M9", 56.036, 158.800], ["M9", 110.036, 146.800], ["M9", 110.036, 152.800], ["M9", 110.036, 158.800], ["M9", 153.236, 146.800], ["M9", 153.236, 152.800], ["M9", 153.236, 158.800], ["M9", 164.036, 146.800], ["M9", 164.036, 152.800], ["M9", 164.036, 158.800], ["M9", 207.236, 146.800], ["M9", 207.236, 152.800], ["M9", 207.236, 158.800], ["M9", 56.036, 196.800], ["M9", 56.036, 202.800], ["M9", 56.036, 208.800], ["M9", 110.036, 196.800], ["M9", 110.036, 202.800], ["M9", 110.036, 208.800], ["M9", 153.236, 196.800], ["M9", 153.236, 202.800], ["M9", 153.236, 208.800], ["M9", 164.036, 196.800], ["M9", 164.036, 202.800], ["M9", 164.036, 208.800], ["M9", 207.236, 196.800], ["M9", 207.236, 202.800], ["M9", 207.236, 208.800], ["M9", 56.036, 246.800], ["M9", 56.036, 252.800], ["M9", 56.036, 258.800], ["M9", 110.036, 246.800], ["M9", 110.036, 252.800], ["M9", 110.036, 258.800], ["M9", 153.236, 246.800], ["M9", 153.236, 252.800], ["M9", 153.236, 258.800], ["M9", 164.036, 246.800], ["M9", 164.036, 252.800], ["M9", 164.036, 258.800], ["M9", 207.236, 246.800], ["M9", 207.236, 252.800], ["M9", 207.236, 258.800], ["M9", 56.036, 296.800], ["M9", 56.036, 302.800], ["M9", 56.036, 308.800], ["M9", 110.036, 296.800], ["M9", 110.036, 302.800], ["M9", 110.036, 308.800], ["M9", 153.236, 296.800], ["M9", 153.236, 302.800], ["M9", 153.236, 308.800], ["M9", 164.036, 296.800], ["M9", 164.036, 302.800], ["M9", 164.036, 308.800], ["M9", 207.236, 296.800], ["M9", 207.236, 302.800], ["M9", 207.236, 308.800], ["M9", 56.036, 346.800], ["M9", 56.036, 352.800], ["M9", 56.036, 358.800], ["M9", 110.036, 346.800], ["M9", 110.036, 352.800], ["M9", 110.036, 358.800], ["M9", 153.236, 346.800], ["M9", 153.236, 352.800], ["M9", 153.236, 358.800], ["M9", 164.036, 346.800], ["M9", 164.036, 352.800], ["M9", 164.036, 358.800], ["M9", 207.236, 346.800], ["M9", 207.236, 352.800], ["M9", 207.236, 358.800], ["M9", 56.036, 396.800], ["M9", 56.036, 402.800], ["M9", 56.036, 408.800], ["M9", 110.036, 396.800], ["M9", 110.036, 402.800], ["M9", 110.036, 408.800], ["M9", 153.236, 396.800], ["M9", 153.236, 402.800], ["M9", 153.236, 408.800], ["M9", 164.036, 396.800], ["M9", 164.036, 402.800], ["M9", 164.036, 408.800], ["M9", 207.236, 396.800], ["M9", 207.236, 402.800], ["M9", 207.236, 408.800], ["M9", 56.036, 446.800], ["M9", 56.036, 452.800], ["M9", 56.036, 458.800], ["M9", 110.036, 446.800], ["M9", 110.036, 452.800], ["M9", 110.036, 458.800], ["M9", 153.236, 446.800], ["M9", 153.236, 452.800], ["M9", 153.236, 458.800], ["M9", 164.036, 446.800], ["M9", 164.036, 452.800], ["M9", 164.036, 458.800], ["M9", 207.236, 446.800], ["M9", 207.236, 452.800], ["M9", 207.236, 458.800], ["M9", 56.036, 496.800], ["M9", 56.036, 502.800], ["M9", 56.036, 508.800], ["M9", 110.036, 496.800], ["M9", 110.036, 502.800], ["M9", 110.036, 508.800], ["M9", 153.236, 496.800], ["M9", 153.236, 502.800], ["M9", 153.236, 508.800], ["M9", 164.036, 496.800], ["M9", 164.036, 502.800], ["M9", 164.036, 508.800], ["M9", 207.236, 496.800], ["M9", 207.236, 502.800], ["M9", 207.236, 508.800], ["M9", 56.036, 546.800], ["M9", 56.036, 552.800], ["M9", 56.036, 558.800], ["M9", 110.036, 546.800], ["M9", 110.036, 552.800], ["M9", 110.036, 558.800], ["M9", 153.236, 546.800], ["M9", 153.236, 552.800], ["M9", 153.236, 558.800], ["M9", 164.036, 546.800], ["M9", 164.036, 552.800], ["M9", 164.036, 558.800], ["M9", 207.236, 546.800], ["M9", 207.236, 552.800], ["M9", 207.236, 558.800]]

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
