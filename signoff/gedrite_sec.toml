include = ["signoff/gedrite_sec.limits.toml", "signoff/gedrite_sec.power.toml",
  "signoff/gedrite_sec.common.toml", "signoff/gedrite_sec.120mhz.toml"]
design = "design.json"

# build folders, which a trial layout may point elsewhere with -D
[vars]
synth = "build/synth"
layout = "build/layout"

[files]
synth = "$synth/gedrite_sec.v"
def = "$layout/gedrite_sec.def"
gds = "$layout/gedrite_sec.gds"

# review finding R8: a background chain that runs late must fail the testbench
[[fault]]
patch = "tests/faults/slow_background_chain.patch"
fails = "bench"
