include = ["signoff/gedrite_sec_133mhz.limits.toml", "signoff/gedrite_sec_133mhz.power.toml",
  "signoff/gedrite_sec.common.toml"]
design = "eco/133mhz/design.json"

# release 1.3's patched sources, their synthesis at 7.5 ns, and the grade's own layout
[vars]
synth = "build/133mhz/synth"
layout = "build/133mhz/layout"

[files]
synth = "$synth/gedrite_sec.v"
def = "$layout/gedrite_sec.def"
gds = "$layout/gedrite_sec.gds"

# modes at the grade's core period of 7.5 ns
[[mode]]
name = "func"
sdc = ["constraints/133mhz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/133mhz/shift.sdc"]

# scan pins in func mode, where scan_en holds them off the flops; 40% of a clk period on the clk chains
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# A pairing window counted at the 120 MHz clock ratio (four link periods of three cycles, plus one) drops
# the axis words that the source sends 4 periods apart at 7.5 ns.
[[fault]]
name = "pairing_window_120mhz"
build = "make 133mhz-copy && patch -s -d build/133mhz -p1 <eco/133mhz/faults/pairing_window_120mhz.patch"
fails = "bench"

# review finding R8, on the grade's copy: a background chain that runs late must fail the testbench
[[fault]]
name = "slow_background_chain"
build = "make 133mhz-copy && patch -s -d build/133mhz -p1 <tests/faults/slow_background_chain.patch"
fails = "bench"

# the checks of STATUS bit 4 fail on release 1.2's front end and on a clear that wins over a late shot
[[fault]]
name = "release_1_2_rtl"
build = "make 133mhz-copy && patch -s -d build/133mhz -p1 <eco/queue_reset/faults/release_1_2_front_end.patch"
fails = "bench"

[[fault]]
name = "late_clear_wins"
build = "make 133mhz-copy && patch -s -d build/133mhz -p1 <eco/late_status/faults/late_clear_wins.patch"
fails = "bench"
