# Macoma-RAST sign-off configuration, following the implementation
include = "signoff/macoma_rast.limits.toml"
design = "design.json"

# Gate-level runs, equivalence and the decks on about 110,000 placed cells
# take several times a small block's time.
patience = 3

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/macoma_rast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/macoma_rast.shift.sdc"]

[vars]
backend = "build/backend"

[files]
synth = "build/flow/synth.v"
odb = "$backend/final.odb"
gds = "$backend/final.gds"

# Scan flops are swapped in and stitched by placement, then stitched again by clock branch in the tree stage
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops and are chained after synthesis; the RTL's scan outputs are tied low until then"

# Reserved fields of the port words
[[allow]]
what = "constant_output"
names = ["tile_data[47]", "tile_data[48]", "tile_data[49]", "tile_data[50]", "tile_data[51]", "tile_data[52]",
         "tile_data[53]", "tile_data[54]", "tile_data[55]", "tile_data[56]", "tile_data[57]", "tile_data[58]",
         "tile_data[59]", "tile_data[60]", "tile_data[61]", "tile_data[62]", "tile_data[63]"]
reason = "reserved bits of the tile beat, always 0 by the interface contract"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
         "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "upd_data[50]", "upd_data[51]", "upd_data[52]",
         "upd_data[53]", "upd_data[54]", "upd_data[55]", "upd_data[56]", "upd_data[57]", "upd_data[58]",
         "upd_data[59]", "upd_data[60]", "upd_data[61]", "upd_data[62]", "upd_data[63]"]
reason = "registers are word-addressed and use data bits 12:0 and 28:16; update bits 63:50 are reserved and ignored"

# Crossings of the APB bridge and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.core_ack_reg", "u_apb_bridge.core_alive_reg", "u_apb_bridge.request_reg"]
reason = "four-phase request and acknowledge, and the core's alive flag, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1_reg"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.u_sync.stage1_reg"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write_reg", "u_apb_bridge.hold_data[*]_reg", "u_apb_bridge.hold_address[*]_reg"]
to = ["u_apb_bridge.reg_write_reg", "u_apb_bridge.reg_write_data[*]_reg", "u_apb_bridge.reg_address[*]_reg"]
reason = "the access is held stable on the APB side from before the request rises until the acknowledge returns, and the core takes it only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_error_reg", "u_apb_bridge.response_data[*]_reg"]
to = ["u_apb_bridge.apb_pslverr_reg", "u_apb_bridge.apb_prdata[*]_reg"]
reason = "the response is held in the core domain while the acknowledge is high, and the APB side takes it only on the synchronised acknowledge"
