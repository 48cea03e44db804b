# Release 1.3: the slice of the 1.50 GHz grade, release 1.2's RTL with the grade's constraints and layout
include = "signoff/rast_slice_1g50.limits.toml"
design = "build/1g50/designs/rast_slice.json"
patience = 3

[files]
synth = "build/1g50/slice/synth/rast_slice.v"
def = "build/1g50/slice/final/rast_slice.def"
gds = "build/1g50/slice/final/rast_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_slice_1g50.func.sdc"]

[[mode]]
name = "shift"
# the shift constraints take no figure from the core period, so both grades read the same file
sdc = ["constraints/rast_slice.shift.sdc"]

# port budgets of the grade, the 1.45 GHz budgets with the period's cut taken where the slack was (flow notes, Speed grade budgets)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.399]
output_ns = [0.0, 0.442]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["tile_left_*", "tile_right_*"]
modes = ["func"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = ["cov_left_*", "cov_right_*"]
modes = ["func"]
output_ns = [0.0, 0.444]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["tile_left_entry[105]", "tile_left_entry[106]", "tile_left_entry[107]", "tile_left_entry[108]", "tile_left_entry[109]", "tile_left_entry[110]", "tile_left_entry[111]", "tile_left_entry[112]", "tile_left_entry[113]", "tile_left_entry[114]", "tile_left_entry[115]", "tile_left_entry[116]", "tile_left_entry[117]", "tile_left_entry[118]", "tile_left_entry[119]", "tile_left_entry[120]", "tile_left_entry[121]", "tile_left_entry[122]", "tile_left_entry[123]", "tile_left_entry[124]", "tile_left_entry[125]", "tile_left_entry[126]", "tile_left_entry[127]", "tile_right_entry[105]", "tile_right_entry[106]", "tile_right_entry[107]", "tile_right_entry[108]", "tile_right_entry[109]", "tile_right_entry[110]", "tile_right_entry[111]", "tile_right_entry[112]", "tile_right_entry[113]", "tile_right_entry[114]", "tile_right_entry[115]", "tile_right_entry[116]", "tile_right_entry[117]", "tile_right_entry[118]", "tile_right_entry[119]", "tile_right_entry[120]", "tile_right_entry[121]", "tile_right_entry[122]", "tile_right_entry[123]", "tile_right_entry[124]", "tile_right_entry[125]", "tile_right_entry[126]", "tile_right_entry[127]"]
reason = "the spare field of a queue entry is written as zero, and its end flag is read by the top's queue reader, not by the slice"
