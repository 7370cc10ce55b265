# ==============================================================================
# mackay_emu.toml : sign-off configuration of the flat block
# ==============================================================================

include = "signoff/mackay_emu.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Views made by the flow
# ------------------------------------------------------------------------------

[files]
synth = "build/synth/mackay_emu.v"
def   = "build/final/mackay_emu.def"
gds   = "build/final/mackay_emu.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Scan, added by the flow
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# ------------------------------------------------------------------------------
# Power run
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"

# ------------------------------------------------------------------------------
# SRAM read data
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_strip*.g_beam*.u_sram.u_macro/A_DOUT*"]
reason = "the SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for the 0.064 pF at which their load tables end; no wire meets the slip, so the pins are held to the table range"

# ------------------------------------------------------------------------------
# Scan ports in the functional mode
# ------------------------------------------------------------------------------

# The chains are stitched in layout. In the functional mode the scan ports
# carry no function, and the constraints keep them timed with half a period
# of their chain's clock each way. The first entry that matches binds.
[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
