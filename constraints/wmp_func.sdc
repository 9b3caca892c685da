# ==============================================================================
# wmp_func.sdc  Functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 11.904 [get_ports clk_core]
create_clock -name clk_ring -period 50.000 [get_ports clk_ring]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the reset bypass and the clock gates' test enables are off.
set_case_analysis 0 [get_ports scan_mode]

if {[info exists ::env(WMP_SCAN_EN_FREE)]} {
    # The flow leaves scan_en free, so that the shift paths get their hold repair. The port is static in every mode, so its own paths are not timed.
    set_false_path -from [get_ports scan_en]
} else {
    # Shift is off.
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

# ------------------------------------------------------------------------------
# clk_core: sample stream
# ------------------------------------------------------------------------------

set sample_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$core_edge -max 6.0 $sample_inputs
set_input_delay  {*}$core_edge -min 0.0 $sample_inputs
set_output_delay {*}$core_edge -max 6.0 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports s_axis_tready]

# ------------------------------------------------------------------------------
# clk_core: record stream
# ------------------------------------------------------------------------------

set record_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_edge -max 4.2 $record_outputs
set_output_delay {*}$core_edge -min 0.0 $record_outputs
set_input_delay  {*}$core_edge -max 4.2 [get_ports m_axis_tready]
set_input_delay  {*}$core_edge -min 0.0 [get_ports m_axis_tready]

# ------------------------------------------------------------------------------
# clk_ring: register ring
# ------------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_edge -max 20.0 $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0  $ring_inputs
set_output_delay {*}$ring_edge -max 20.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0  $ring_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chains 0 to 6 shift on clk_core and chain 7 on clk_ring. The ports are static
# in this mode, so their budgets are small and only keep the paths timed.
set ring_chain 7
foreach direction {in out} {
    set core_ports {}
    foreach port [get_ports scan_${direction}*] {
        if {[regexp {\[(\d+)\]$} [get_full_name $port] -> chain] && $chain == $ring_chain} {
            set ring_port $port
        } else {
            lappend core_ports $port
        }
    }
    if {$direction eq "in"} {
        set_input_delay  {*}$core_edge -max 2.0 $core_ports
        set_input_delay  {*}$core_edge -min 0.0 $core_ports
        set_input_delay  {*}$ring_edge -max 2.0 $ring_port
        set_input_delay  {*}$ring_edge -min 0.0 $ring_port
    } else {
        set_output_delay {*}$core_edge -max 2.0 $core_ports
        set_output_delay {*}$core_edge -min 0.0 $core_ports
        set_output_delay {*}$ring_edge -max 2.0 $ring_port
        set_output_delay {*}$ring_edge -min 0.0 $ring_port
    }
}


# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_core_n clears wmp_reset_sync of the core and the capture flop of the FIFO
# write side's wmp_reset_bridge, and rst_ring_n the capture flop of the ring
# domain's wmp_reset_bridge, so the ports have no clock. Their wires to these flops
# and, through their clears, to the registers are bounded by one core period.
set_max_delay 11.904 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]

# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_ring
# ------------------------------------------------------------------------------

# Data inputs of synchronizer first stages, and of the registers in u_core_config
# and u_coef_tables that capture held settings and coefficient FIFO words.
set sync_inputs {}
set held_inputs {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"] {
    set name [get_full_name $pin]
    if {[string match *stage_1_q* $name]} {
        lappend sync_inputs $pin
    } elseif {[regexp {^u_(core_config|coef_tables)[./]} $name]} {
        lappend held_inputs $pin
    }
}

# Held data is stable for two core cycles before its synchronized req or Gray
# pointer selects it. One core period bounds it and keeps a Gray pointer's bits
# within one write cycle of each other.
set_max_delay 11.904 -ignore_clock_latency -from [get_clocks clk_ring] -to [concat $sync_inputs $held_inputs]

# Signals into the ring node's synchronizers get the same bound.
set_max_delay 11.904 -ignore_clock_latency -from [get_clocks clk_core] -to $sync_inputs

# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_ring] -to [concat $sync_inputs $held_inputs]

# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to $sync_inputs

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# The SRAM's Liberty limits its address and mask pins to 0.04 ns, which no kit
# cell meets at ss. Its tables are flat in slew, so those pins are held to the
# design's limit of 0.75 ns instead, the usual limit for sky130 blocks.
set_max_transition 0.75 [current_design]
