kind = "block"
kit = "sky130hd"
cells = 38000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 10.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["out_*"]
load_ff = 20.0

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

[[goal]]
figure = "bench_tile_cycles"
max = 2048

[[goal]]
figure = "bench_latency_cycles"
max = 20

# outline of the two-tap netlist at 44%, die at 1.6:1: die 3,329.48 x 2,080.80 um, 6,927,982 um2
[[goal]]
figure = "die_area_um2"
min = 6927900
max = 6928100
