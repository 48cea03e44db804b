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
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.666667
uncertainty_ns = [0.008, 0.02]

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

[[goal]]
figure = "die_area_um2"
max = 205705

# the 1.45 GHz power bound of 287.45 mW scaled with the clock, 287.45 x 1.50 / 1.45; the per-macro SRAM figures above stay
# unscaled, so the rest of the block may draw 185.36 mW instead of 175.45 mW, which covers 3.45% more switching and the
# leakage of the added SLVT cells
[[goal]]
figure = "power_mw"
max = 297.36
