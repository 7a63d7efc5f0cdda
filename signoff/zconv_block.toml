# ==============================================================================
# zconv_block.toml : macros, crossings and scan of zconv
# ==============================================================================
# Shared by the sign-off of each release. The modes are in a file of each
# clock: zconv_modes.toml up to release 2.0, zconv_3_modes.toml from 3.0.

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous at the pin; a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous at the pin; a two-stage synchronizer on cfg_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "held inactive by the tester while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_rst_q", "u_regs.core_down_q", "u_regs.configured_q"]
reason = "reset state of each domain and the core's configured flag, levels into two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.wr_req_q", "u_regs.wr_ack_q"]
reason = "register write request and acknowledge, four-phase levels"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.xfer_index_q", "u_regs.xfer_value_q"]
reason = "index and value held from the request until the acknowledge; copied on clk when the synchronized request rises"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.st_req_q", "u_regs.st_ack_q"]
reason = "status request and acknowledge, four-phase levels"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.st_hold_q"]
reason = "status word held from the request until the acknowledge; copied on cfg_clk when the synchronized request rises"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched into 24 chains after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["tap_data[34]", "tap_data[35]", "tap_data[36]", "tap_data[37]", "tap_data[38]", "tap_data[39]", "tap_data[45]"]
reason = "reserved bits of the tap link word, ignored by definition (interface, section 2.3)"
