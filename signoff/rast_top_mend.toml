# Release 1.5 at 1.45 GHz: release 1.2's routed top with the register block's access held through a core reset, in
# metal alone, on a spare cell. It reads the patched copy of the sources under build/mend/src and the change's own
# final files.
include = ["signoff/rast_top.limits.toml", "signoff/rast_top.sources.toml"]
design = "build/mend/src/rast_top.json"
patience = 4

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

# twice the four nets whose connections the change makes or alters (Release 1.5 change plan, Nets whose connections change)
[[goal]]
figure = "nets_rerouted"
max = 8

# the change puts one spare gate to use, so the top's power at SS on the workload stays at or under release 1.0's 287.45 mW
[[goal]]
figure = "power_mw"
max = 287.45

[files]
synth = "build/mend/synth/rast_top.v"
def = "build/mend/final/rast_top.def"
gds = "build/mend/final/rast_top.gds"

[frozen]
start = "build/eco/final/rast_top.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the change needs M1 to M6 and V1 to V5: the spare gate's pins are on M1 and are reached through V1, the read gate's enable and the new net are routed on M2 and M3, and the register block's core reset branch (net4319), which gains the spare's input and ran on M2 to M6, is routed again on M2 to M6, so every layer from V6 up stays as it was, the supply layers M8 and M9 among them"

[[mode]]
name = "func"
sdc = ["constraints/rast_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_top.shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

# scan ports in functional mode, from both ends of the slice row channel to the slices' and the top's chains
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# every data port in shift mode keeps at least its functional budget
[[timing.port]]
name = ["prim_*", "depth_*", "cov*", "ahb_*", "hresetn", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]

[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "rast_slice"
lef = "build/slice/views/rast_slice.lef"
gds = "build/slice/final/rast_slice.gds"
lib = { slow = "build/slice/views/rast_slice_SS.lib", typical = "build/slice/views/rast_slice_TT.lib", fast = "build/slice/views/rast_slice_FF.lib" }
report = "build/signoff/rast_slice/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's thirteen chains stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CONTROL is the only writable register and holds two bits (CLEAR, ZERO), so write data bits 2 to 31 have no register; HTRANS[0] tells SEQ from NONSEQ, which the slave takes alike"

[[crossing]]
scheme = "synchroniser"
from = ["u_back.u_ahb.access_request", "u_back.u_regs.access_acknowledge"]
reason = "four-phase request and acknowledge of an AHB access to a core register, each into a two-stage rast_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.sync_stage1"]
reason = "the asynchronous core reset enters only rast_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_back.u_ahb.ahb_active", "u_back.u_regs.core_active"]
reason = "each domain's reset state, synchronised into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_back.u_ahb.access_write_data", "u_back.u_ahb.access_write", "u_back.u_ahb.access_register"]
reason = "the access is held in the AHB domain from before the request rises until the acknowledge is back, and the core reads it only behind the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_back.u_regs.access_read_data"]
reason = "read data is held in the core domain from before the acknowledge rises until the request falls, because no access starts while the core is in reset and a reset of the minimum length ends after the request has fallen; the AHB side takes it only behind the synchronised acknowledge"
