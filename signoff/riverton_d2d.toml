# ----------------------------------------------------------------------------
# riverton_d2d.toml    Sign-off configuration of the riverton_d2d block
# ----------------------------------------------------------------------------

include  = "signoff/riverton_d2d.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/riverton_d2d/synth.v"
odb   = "build/riverton_d2d/final.odb"
gds   = "build/riverton_d2d/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/riverton_d2d_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/riverton_d2d_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The run-time LEF adds the antenna gate area that the kit's LEF leaves out.
# The simulation model keeps the kit macro's timing without its per-access
# messages.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name   = ["u_*.bank*.u_sram.u_macro/addr0*", "u_*.bank*.u_sram.u_macro/addr1*", "u_*.bank*.u_sram.u_macro/wmask0*"]
reason = "The SRAM view limits these pins to 0.04 ns, which no sky130hd cell meets at ss; they are held to the SDC's limit instead."

# ----------------------------------------------------------------------------
# Shift mode port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["scan_*", "phy_*", "fab_*", "apb_*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

# scan_in is unread and scan_out tied low in the RTL; the flow swaps in scan
# flip-flops and stitches the chains after global placement.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added after synthesis by the flow"
