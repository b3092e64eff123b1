include = ["signoff/gedrite_sec_compact.limits.toml", "signoff/gedrite_sec_compact.power.toml",
  "signoff/gedrite_sec.common.toml", "signoff/gedrite_sec.120mhz.toml"]
design = "eco/queue_reset/design.json"

# release 1.3's patched sources with the queue's reset copy, their synthesis, and the derivative's own layout
[vars]
synth = "build/eco/queue_reset/synth"
layout = "build/compact/layout"

[files]
synth = "$synth/gedrite_sec.v"
def = "$layout/gedrite_sec.def"
gds = "$layout/gedrite_sec.gds"

# review finding R8, on the patched copy: a background chain that runs late must fail the testbench
[[fault]]
name = "slow_background_chain"
build = "make queue-reset-copy && patch -s -d build/eco/queue_reset -p1 <tests/faults/slow_background_chain.patch"
fails = "bench"

# the checks of STATUS bit 4 fail on release 1.2's front end and on a clear that wins over a late shot
[[fault]]
name = "release_1_2_rtl"
build = "make queue-reset-copy && patch -s -d build/eco/queue_reset -p1 <eco/queue_reset/faults/release_1_2_front_end.patch"
fails = "bench"

[[fault]]
name = "late_clear_wins"
build = "make queue-reset-copy && patch -s -d build/eco/queue_reset -p1 <eco/late_status/faults/late_clear_wins.patch"
fails = "bench"
