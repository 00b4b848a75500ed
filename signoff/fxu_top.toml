# ============================================================================
# fxu_top.toml
# Sign-off configuration of the frontier exchange unit top
# ============================================================================

include = "signoff/fxu_top.limits.toml"
design = "design.json"

# The top holds eight slices and 54,000 cells of its own
patience = 4

[files]
synth = "build/fxu_top/1_synth.v"
odb   = "build/fxu_top/6_final.odb"
gds   = "build/fxu_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fxu_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fxu_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and the hardened slice
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fxu_slice"
lef  = "build/fxu_slice/fxu_slice.lef"
gds  = "build/fxu_slice/6_final.gds"
lib  = { slow = "build/fxu_slice/fxu_slice_slow.lib", typical = "build/fxu_slice/fxu_slice_typical.lib", fast = "build/fxu_slice/fxu_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb.request_toggle_reg"]
gated_by = ["u_reset_pipe.core_reset_reg", "u_apb.u_apb_reset_sync.data_out_reg"]
reason   = "request toggle of the APB register handshake, taken into clk by two flip-flops"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb.ack_toggle_reg"]
gated_by = ["u_apb.apb_reset_reg", "u_apb.u_core_reset_sync.data_out_reg"]
reason   = "acknowledge toggle of the APB register handshake, taken back into apb_clk by two flip-flops"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb.apb_reset_reg"]
gated_by = ["u_reset_pipe.core_reset_reg"]
reason   = "registered APB reset, synchronized into clk so that it also clears the core half of the handshake"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_reset_pipe.core_reset_reg"]
gated_by = ["u_apb.apb_reset_reg"]
reason   = "registered core reset, synchronized into apb_clk so that it also clears the APB half of the handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_word*", "u_apb.request_write_reg", "u_apb.request_wdata*"]
reason = "request held stable from the toggle until the acknowledge, and read by the core only in the cycle after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.response_data*", "u_apb.response_error_reg"]
reason = "response held stable once written, and read by the APB side only when the synchronized acknowledge changes"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones at the floorplan and the chains are stitched after placement; the scan ports stand in the RTL with their outputs tied low"

# ----------------------------------------------------------------------------
# Constant and unread ports
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["apb_rdata[21]", "apb_rdata[23]", "apb_rdata[24]", "apb_rdata[27]", "apb_rdata[28]", "apb_rdata[29]", "apb_rdata[31]"]
reason = "read data bits 20 to 31 come only from the unit identifier, 0x46580001, since every other register is at most 20 bits wide; these seven are 0 in it (Hanau-FXU interface, section 3)"

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "registers are word-aligned, so address bits 1:0 select nothing, and no writable register is wider than 20 bits, so write data bits 20 to 31 are not stored (Hanau-FXU interface, section 3)"
