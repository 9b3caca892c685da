# ==============================================================================
# wmp.toml  Sign-off configuration of the base revision
# ==============================================================================

include = "signoff/wmp.limits.toml"
design  = "design.json"

# The placed database stands until the routed one exists.
[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/3_place.odb"

# ------------------------------------------------------------------------------
# Macros and modes
# ------------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc  = ["constraints/wmp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wmp_shift.sdc"]

[[timing.macro_pin]]
name   = ["u_window_banks/u_bank_*/u_macro/addr0*", "u_window_banks/u_bank_*/u_macro/wmask0*",
          "u_window_banks/u_bank_*/u_macro/addr1*", "u_coef_tables/u_coef_*/u_macro/addr0*",
          "u_coef_tables/u_coef_*/u_macro/wmask0*", "u_coef_tables/u_coef_*/u_macro/addr1*"]
reason = "the SRAM's Liberty asks 0.04 ns, which no kit cell meets at ss; its tables are flat in slew and the SDC's 0.75 ns design limit holds these pins"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and their chains are added by the flow after synthesis; scan_en is low in functional mode"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "clk_*"
driver    = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "rst_*"
driver    = "sky130_fd_sc_hd__buf_4"
