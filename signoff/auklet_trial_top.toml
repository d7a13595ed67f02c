include = ["signoff/auklet_trial_top.limits.toml", "signoff/trial_top_function.toml"]
design = "designs/auklet_trial_top.json"

[vars]
layout = "build/trial_top/flow/finish"

[files]
synth = "build/trial_top/flow/synth/auklet_trial_top.v"
def = "$layout/auklet_trial_top.def"
gds = "$layout/auklet_trial_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/trial_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trial_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/trial_top/capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "auklet_rlm"
lef = "views/auklet_rlm.lef"
gds = "build/handoff/auklet_rlm.gds"
lib = { slow = "views/auklet_rlm_func_ss.lib", typical = "views/auklet_rlm_func_tt.lib", fast = "views/auklet_rlm_func_ff.lib" }
