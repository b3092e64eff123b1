include = ["signoff/gedrite_sec.limits.toml", "signoff/gedrite_sec.power.toml",
  "signoff/gedrite_sec.common.toml", "signoff/gedrite_sec.120mhz.toml"]
design = "eco/queue_reset/design.json"

# Metal revision 3: the mended copy of the sources, its synthesis, and the layout that the ECO stage makes
# from the routed database of release 1.3
[vars]
synth = "build/eco/queue_reset/synth"
layout = "build/eco/queue_reset/layout"
base = "build/eco/late_status/layout"

[files]
synth = "$synth/gedrite_sec.v"
def = "$layout/gedrite_sec.def"
gds = "$layout/gedrite_sec.gds"

# review finding R8, on the mended copy: a background chain that runs late must fail the testbench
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

# Only the metal layers may differ from release 1.3, and so from release 1.2: its routed database as make
# rebuilds it is the start.
[frozen]
start = "$base/gedrite_sec.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "metal-only change on the base layers of release 1.2, which are taken as taped out"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets that the ECO plan connects anew (the ECO stage prints them), and no other
[[goal]]
figure = "nets_rerouted"
max = 73
