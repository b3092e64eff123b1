# modes of the parts with the core clock at 8.333 ns, and what depends on that period

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan pins in func mode, where scan_en holds them off the flops; 40% of a clk period on the clk chains
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
