# -----------------------------------------------------------------------------
# icefall_sync_common.toml : modes, macros, scan and crossings of every release
# -----------------------------------------------------------------------------

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "acquire"
sdc  = ["flow/constraints/acquire.sdc", "flow/constraints/common.sdc", "flow/constraints/functional.sdc", "flow/constraints/crossings.sdc"]

[[mode]]
name = "track"
sdc  = ["flow/constraints/track.sdc", "flow/constraints/common.sdc", "flow/constraints/functional.sdc", "flow/constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc", "flow/constraints/common.sdc", "flow/constraints/shift_ports.sdc", "flow/constraints/crossings.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after global placement, and the scan ports stand in the RTL with their outputs tied low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches hold each chain across a change of clock domain"

[[allow]]
what   = "unread_input"
names  = [
  "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]",
  "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]",
]
reason = "every writable register field lies in bits 15:0 (interface, section 5, register map), so the upper half of the APB3 write data reaches no register"

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_adc_fifo.write_gray", "u_adc_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each through two flops into the other clock"

[[crossing]]
scheme   = "qualified"
from     = ["u_adc_fifo.store*"]
reason   = "FIFO words, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.request", "u_reg_cdc.acknowledge"]
reason = "register request and acknowledge levels, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.addr_hold", "u_reg_cdc.write_hold", "u_reg_cdc.wdata_hold", "u_reg_cdc.rdata_hold", "u_reg_cdc.error_hold"]
reason = "register address, data and answer, held while the request and acknowledge levels cross"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "adc_rst_n", "presetn"]
modes  = ["acquire", "track"]
reason = "each reset asserts asynchronously and is released through a synchronizer in every domain it enters"

[[crossing]]
scheme = "other"
from   = ["rst_n", "adc_rst_n", "presetn"]
modes  = ["shift"]
reason = "in scan mode each reset bypasses its synchronizer and is driven by the tester as data"

# =============================================================================
# Coverage
# =============================================================================

[[coverage.exclude]]
module = "chan_est"
text   = ["entry = {"]
reason = "the segment rotation table is a constant ROM written out by scripts/gen_rotation_rom.py; each case arm is a table entry, not a decision, and a packet reaches only the phases that its carrier offset gives"
