# ==============================================================================
# mackay_emu_125.toml : sign-off configuration of the 125 MHz grade of the flat block
# ==============================================================================

include = "signoff/mackay_emu_125.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Views made by the flow
# ------------------------------------------------------------------------------

[files]
synth = "build/mackay_emu_125/synth/mackay_emu.v"
def   = "build/mackay_emu_125/final/mackay_emu.def"
gds   = "build/mackay_emu_125/final/mackay_emu.gds"

# ------------------------------------------------------------------------------
# Floorplan held by the chip
# ------------------------------------------------------------------------------

# The chip's floorplan holds the outline, rows and pins of release 1.0, which
# the floorplan DEF of the block keeps with its SRAMs
[frozen]
start  = "flow/mackay_emu_125.floorplan.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the outline, pin places and pin order of release 1.0 stay, so the block fits the chip's floorplan"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mackay_emu_125/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mackay_emu_125/shift.sdc"]

# ------------------------------------------------------------------------------
# Maximum transition, set in both modes' constraints
# ------------------------------------------------------------------------------

[timing]
max_slew_ns = 0.8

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
name      = ["scan_in[6]", "scan_in[7]", "scan_out[6]", "scan_out[7]"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is a word access, SEQ and NONSEQ are served alike, and no writable field is wider than 16 bits"

[[allow]]
what   = "constant_output"
names  = ["ahb_hrdata[18]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register is wider than 16 bits and the identity word has these bits at zero"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.request", "u_cfg_cdc.ack", "u_cfg_cdc.status_request", "u_cfg_cdc.snapshot_ack", "u_cfg_cdc.answered", "u_cfg_cdc.echo"]
reason = "request and acknowledge levels of the commit and status handshakes and of the compute reset link, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes  = ["func"]
reason = "the compute reset is asserted asynchronously and released through the reset synchronizer of the clk domain"

[[crossing]]
scheme = "reset"
from   = ["u_cfg_cdc.fabric_ready"]
to     = ["u_cfg_cdc.u_reset_sync_fabric.first_stage", "u_cfg_cdc.u_reset_sync_fabric.second_stage"]
modes  = ["func"]
reason = "the fabric reset, carried by a register that it clears, clears the compute end of the status handshake asynchronously and is released through a reset synchronizer in the clk domain"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.transfer"]
reason = "the transfer register holds still from the commit until the synchronized acknowledge, and the compute domain loads it only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.snapshot"]
to     = ["u_cfg_cdc.status_cut", "u_cfg_cdc.status_dropped", "u_cfg_cdc.status_ignored"]
reason = "the status snapshot holds still while its request is pending, and the fabric domain loads it only on the synchronized request"

# ------------------------------------------------------------------------------
# Rule decks
# ------------------------------------------------------------------------------

# The kit's extra rules run on one core and took over an hour on this die in
# the first whole run. A release of a block over 10,000 cells leaves them out,
# so the working runs leave them out too.
[decks]
extra_rules = false
