# ============================================================================
# sifaka_rpe_shift.sdc : scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]

set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks apb_pclk]
set_clock_uncertainty -hold  0.05 [get_clocks apb_pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset synchronizers bypassed, resets held inactive from the pins
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival apb_pclk]

# Core clock ports: pixel input, candidates, interrupt, scan chains 0 to 6
set core_inputs [get_ports {
    s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tuser s_axis_pix_tlast
    m_axis_cand_tready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
}]
set core_outputs [get_ports {
    s_axis_pix_tready
    m_axis_cand_tdata[*] m_axis_cand_tvalid m_axis_cand_tlast
    irq_frame_done
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
}]
set_input_delay  {*}$core_edge -max 10.0 $core_inputs
set_input_delay  {*}$core_edge -min 0.0  $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0  $core_outputs

# APB clock ports: APB and scan chain 7
set apb_inputs [get_ports {
    apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]
    scan_in[7]
}]
set apb_outputs [get_ports {
    apb_prdata[*] apb_pready apb_pslverr
    scan_out[7]
}]
set_input_delay  {*}$apb_edge -max 10.0 $apb_inputs
set_input_delay  {*}$apb_edge -min 0.0  $apb_inputs
set_output_delay {*}$apb_edge -max 10.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0  $apb_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs and clock domain crossings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] sifaka_rpe_crossings.sdc]
