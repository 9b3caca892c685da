# ==============================================================================
# wmp_lag2.toml  Sign-off configuration of the lag-2 revision
# ==============================================================================

include = ["signoff/wmp.limits.toml", "signoff/wmp.power.toml"]

# Written by 'make lag2_src' with the sources of the patched copy.
design  = "build/lag2/design.json"

# About 106,000 cells and six macros on the base revision's die.
patience = 3

[files]
synth = "build/lag2/flow/1_synth.v"
odb   = "build/lag2/flow/6_final.odb"
gds   = "build/lag2/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen floorplan
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/6_final.odb"
keep   = ["pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "the die, the pin positions and the met5 grid were fixed at RTL freeze from the lag-2 area, so the lag-2 layout keeps the base revision's outline, pins and met5 straps with their vias to met4"

# ------------------------------------------------------------------------------
# Macros and modes
# ------------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/lag2/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axis_tuser[3]"]
reason = "bit 3 of the record's tuser is defined as zero, as in the sample stream's tuser"

[[allow]]
what   = "unread_input"
names  = ["s_axis_tuser[3]"]
reason = "bit 3 of the sample stream's tuser is defined as zero and is not read"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_coef_fifo.read_binary_q[2]", "u_coef_fifo.read_gray_q", "u_coef_fifo.write_binary_q[2]",
          "u_coef_fifo.write_gray_q", "u_core_config.cfg_table", "u_core_config.cfg_loaded",
          "u_core_config.standby_free", "u_core_config.xfer_ack", "u_input_framer.frame_errors_gray",
          "u_ring_node.xfer_req"]
reason = "handshake levels, core status levels and Gray counts, each bit through a two-flop wmp_sync; the FIFO pointers' top Gray bit equals the binary bit and is merged with it"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_ring_n", "rst_core_n"]
to     = ["u_core_reset_sync.stage_1_q", "u_core_reset_sync.stage_2_q",
          "u_ring_reset_sync.capture_q", "u_fifo_write_reset_sync.capture_q"]
reason = "rst_core_n clears the core's wmp_reset_sync and the capture flop of the FIFO write side's wmp_reset_bridge, and rst_ring_n the capture flop of the ring domain's wmp_reset_bridge; two unreset flops of clk_ring follow each capture flop, so a reset reaches another domain's register only on an edge of that register's clock"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.xfer_pulses", "u_ring_node.xfer_table", "u_ring_node.xfer_noise", "u_ring_node.xfer_ratio"]
to     = ["u_core_config.cfg_pulses", "u_core_config.cfg_table", "u_core_config.cfg_noise", "u_core_config.cfg_ratio",
          "u_core_config.standby_table"]
reason = "the transfer register is held from req rising until ack is seen, and the core captures it, the table also as its inverse in standby_table, only on its synchronized req"

[[crossing]]
scheme = "qualified"
from   = ["u_coef_fifo.storage_q"]
to     = ["u_coef_tables.load_address", "u_coef_tables.load_data"]
reason = "a FIFO word is written before its Gray write pointer advances, and the core reads it only when the synchronized pointer shows it"
