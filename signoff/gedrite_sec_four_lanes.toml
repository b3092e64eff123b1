include = ["signoff/gedrite_sec_four_lanes.limits.toml", "signoff/gedrite_sec_four_lanes.power.toml",
  "signoff/gedrite_sec.common.toml", "signoff/gedrite_sec.120mhz.toml"]
design = "eco/four_lanes/design.json"

# release 1.3's patched sources with four lanes, their synthesis, and the derivative's own layout
[vars]
synth = "build/four_lanes/synth"
layout = "build/four_lanes/layout"

[files]
synth = "$synth/gedrite_sec.v"
def = "$layout/gedrite_sec.def"
gds = "$layout/gedrite_sec.gds"

# the release rule without its gap lets the shots of a burst leave in consecutive cycles
[[fault]]
name = "back_to_back_release"
build = "make four-lanes-copy && patch -s -d build/four_lanes -p1 <eco/four_lanes/faults/back_to_back_release.patch"
fails = "bench"

# review finding R8, on the four-lane copy: a background chain that runs late must fail the testbench
[[fault]]
name = "slow_background_chain"
build = "make four-lanes-copy && patch -s -d build/four_lanes -p1 <tests/faults/slow_background_chain.patch"
fails = "bench"

# the checks of STATUS bit 4 fail on release 1.2's front end and on a clear that wins over a late shot
[[fault]]
name = "release_1_2_rtl"
build = "make four-lanes-copy && patch -s -d build/four_lanes -p1 <eco/queue_reset/faults/release_1_2_front_end.patch"
fails = "bench"

[[fault]]
name = "late_clear_wins"
build = "make four-lanes-copy && patch -s -d build/four_lanes -p1 <eco/late_status/faults/late_clear_wins.patch"
fails = "bench"
