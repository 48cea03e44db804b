# Release 1.4: the compact derivative, release 1.2's function (the patched copy of the sources with the derivative's
# memory wrappers, under build/compact/src) in a shorter outline on release 1.2's slice, each queue on two half-width
# macros and every macro's clock gated. The die area and power goals are those of its locked limits.
include = ["signoff/rast_top_compact.limits.toml", "signoff/rast_top_compact.sources.toml"]
design = "build/compact/src/rast_top.json"
patience = 4

[files]
synth = "build/compact/top/synth/rast_top.v"
def = "build/compact/top/final/rast_top.def"
gds = "build/compact/top/final/rast_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_top_compact.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_top_compact.shift.sdc"]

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

# the derivative's depth macro model also checks that no clock edge reaches the macro without its chip enable
[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256_gated.v"]

# the half-width macro's model fills the bench's queue read log, which release 1.2's model file declares, and checks
# its gated clock
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x128.v", "tests/models/fakeram_256x64.v"]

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
reason = "read data is held in the core domain from before the acknowledge rises until the request falls, and the AHB side takes it only behind the synchronised acknowledge; a core reset during the acknowledge starts the access again and reloads it, which release 1.5 mends (signoff/rast_top_mend.toml)"
