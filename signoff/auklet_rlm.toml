include = "signoff/auklet_rlm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/auklet_rlm.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; scan_out is constant in functional mode"

# Clocks that reach only the clock controllers' own registers in a mode: the
# specification's figures for each clock, applied in the modes the locked
# entries leave out.
[[timing.clock]]
name = ["tck_scan"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["clk_dsp"]
modes = ["shift"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_smp"]
modes = ["shift"]
period_ns = 1.0173
uncertainty_ns = [0.008, 0.030]
