kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 6.0
# the specification gives 6 mW for 256x256 and 4 mW for 256x128; at 256 words both fit 2 mW plus 2 mW per 128 bits of
# word width, which gives 3 mW for a 256x64 macro
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.689655
uncertainty_ns = [0.008, 0.0207]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.port]]
name = ["prim_*"]
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]

[[timing.port]]
name = ["depth_*"]
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]

[[timing.port]]
name = ["cov*"]
modes = ["func"]
output_ns = [0.0, 0.345]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[goal]]
figure = "bench_pixel_tests_per_cycle"
min = 230

# the compact outline: at most 180,000 um^2, 12.5% under release 1.2's 205,705
[[goal]]
figure = "die_area_um2"
max = 180000

# the 1.45 GHz block's power bound since release 1.1, although the derivative has 16 more SRAM macros
[[goal]]
figure = "power_mw"
max = 287.45
