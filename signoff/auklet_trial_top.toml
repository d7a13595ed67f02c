include = ["signoff/auklet_trial_top.limits.toml", "signoff/trial_top_function.toml", "signoff/trial_top_timing.toml",
    "signoff/trial_top_power.toml", "signoff/trial_top_crossings.toml"]
design = "designs/auklet_trial_top.json"

# Planned size of the top's own logic: the neighbours' 349 registers, their
# clock controllers and the ring mux, at about three cells a register. The
# block counts as one cell of its model.
cells = 1000

[vars]
layout = "build/trial_top/flow/finish"

[files]
synth = "build/trial_top/flow/synth/auklet_trial_top.v"
def = "$layout/auklet_trial_top.def"
gds = "$layout/auklet_trial_top.gds"

# The modes, their corners and the block's timing models by mode are in the
# timing part.

# The memories inside the block
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]
