include = ["signoff/gedrite_sec_compact.limits.toml", "signoff/gedrite_sec_compact.power.toml",
  "signoff/gedrite_sec.common.toml", "signoff/gedrite_sec.120mhz.toml"]
design = "eco/late_status/design.json"

# release 1.3's patched sources, their synthesis, and the derivative's own layout
[vars]
synth = "build/eco/late_status/synth"
layout = "build/compact/layout"

[files]
synth = "$synth/gedrite_sec.v"
def = "$layout/gedrite_sec.def"
gds = "$layout/gedrite_sec.gds"

# review finding R8, on the patched copy: a background chain that runs late must fail the testbench
[[fault]]
name = "slow_background_chain"
build = "make eco-copy && patch -s -d build/eco/late_status -p1 <tests/faults/slow_background_chain.patch"
fails = "bench"

# the checks of STATUS bit 4 fail on the RTL of release 1.2 and on a clear that wins over a late shot
[[fault]]
name = "release_1_2_rtl"
build = "make eco-copy && cp rtl/gs_front_end.sv build/eco/late_status/rtl/gs_front_end.sv"
fails = "bench"

[[fault]]
name = "late_clear_wins"
build = "make eco-copy && patch -s -d build/eco/late_status -p1 <eco/late_status/faults/late_clear_wins.patch"
fails = "bench"
