# ----------------------------------------------------------------------------
# riverton_d2d.toml    Sign-off configuration of the riverton_d2d block
# ----------------------------------------------------------------------------

include  = "signoff/riverton_d2d.limits.toml"
design   = "design.json"

# Tool time-outs count wall time. Beside the project's checks in run
# final_3 the rtl class took 97 min, against 11 min alone, read the RTL a
# second time by another reader and failed; alone on the same files it passed.
patience = 8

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[3]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "Registers are word addressed, protection is not checked, and no writable field lies above bit 19 (Interface Specification, section 5)."

[[allow]]
what   = "constant_output"
names  = ["apb_pready",
          "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[19]", "apb_prdata[20]",
          "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[26]",
          "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "Every access completes without wait states, and no register has a field in these read data bits (Interface Specification, section 5)."

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rx_locked", "u_rx_deframer.heard", "u_rx_deframer.link_up",
          "u_rx_deframer.partner_restarted", "u_rx_deframer.partner_up",
          "u_domain_control.*_quiescent", "u_domain_control.run_*",
          "u_domain_control.stop_request", "u_domain_control.keep_request",
          "u_domain_control.u_clock_monitor.divider_gray*",
          "u_domain_control.u_clock_monitor.lost",
          "u_apb_registers.*_sync.request", "u_apb_registers.*_sync.acknowledge",
          "u_apb_registers.*_sync.toggle",
          "u_replay.lock_grant", "u_replay.scrub_request",
          "u_reorder.lock_grant", "u_reorder.scrub_request",
          "u_nak_*_fifo.write_gray", "u_nak_*_fifo.read_gray",
          "u_replay.u_*_sender.copy_*", "u_reorder.u_*_sender.copy_*",
          "u_rx_deframer.u_ack_send.copy_*"]
reason = "Levels, toggles, request and acknowledge handshakes, the clock monitor's Gray count, and each of the three copies of every Gray pointer, each into a two-stage sync_stage of the receiving domain (Specification, section 10)."

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "u_domain_control.*_settle*", "u_domain_control.link_block_reset",
          "u_domain_control.reset_assert"]
reason = "rst_n and the domain controller's reset requests reach each domain only through its voted reset synchronizer, which asserts asynchronously and releases on the domain's clock (Specification, section 9)."

[[crossing]]
scheme = "qualified"
from   = ["u_nak_send_fifo.storage", "u_nak_received_fifo.storage"]
reason = "NAK FIFO words are read only at entries that the read side's synchronized copy of the Gray write pointer shows to be written (Specification, section 10)."

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.*_sync.held_data"]
reason = "Configuration, injection and OUTSTANDING words are held still from the request until the acknowledge, and captured only on the synchronized request (Specification, section 10)."

# ----------------------------------------------------------------------------
# Registers merged by synthesis
# ----------------------------------------------------------------------------

# The domain controller and prdata merges were proved invariants of the RTL
# by induction (run flow_6); a Gray code's top bit is its binary top bit.
[[retimed]]
registers = ["u_domain_control.link_state", "u_domain_control.link_member",
             "u_apb_registers.prdata",
             "u_nak_send_fifo.read_pointer", "u_nak_send_fifo.write_pointer",
             "u_nak_received_fifo.read_pointer", "u_nak_received_fifo.write_pointer"]
reason    = "Synthesis merges registers of equal next state: link_state[1] into link_block_reset, link_member[2] into link_member[1], prdata[18], [22], [25] and [30] into prdata[28], and each NAK FIFO pointer's top bit into its Gray copy."
