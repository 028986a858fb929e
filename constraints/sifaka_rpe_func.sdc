# ============================================================================
# sifaka_rpe_func.sdc : functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 7.14 [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]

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

# scan_en and test_mode are held low in functional operation, which closes
# the scan multiplexers and the reset synchronizer bypass. The flow's own
# timing sets scan_controls_free and leaves both inputs switching, so that
# shift paths are repaired for hold together with functional paths.
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
    # Functional mode: scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset synchronizers in use
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival apb_pclk]

# Pixel input
set pixel_inputs  [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tuser s_axis_pix_tlast}]
set pixel_outputs [get_ports s_axis_pix_tready]
set_input_delay  {*}$core_edge -max 2.9 $pixel_inputs
set_input_delay  {*}$core_edge -min 0.0 $pixel_inputs
set_output_delay {*}$core_edge -max 2.9 $pixel_outputs
set_output_delay {*}$core_edge -min 0.0 $pixel_outputs

# Candidates
set cand_inputs  [get_ports m_axis_cand_tready]
set cand_outputs [get_ports {m_axis_cand_tdata[*] m_axis_cand_tvalid m_axis_cand_tlast}]
set_input_delay  {*}$core_edge -max 3.2 $cand_inputs
set_input_delay  {*}$core_edge -min 0.0 $cand_inputs
set_output_delay {*}$core_edge -max 3.2 $cand_outputs
set_output_delay {*}$core_edge -min 0.0 $cand_outputs

# Interrupt
set_output_delay {*}$core_edge -max 3.9 [get_ports irq_frame_done]
set_output_delay {*}$core_edge -min 0.0 [get_ports irq_frame_done]

# APB
set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_edge -max 10.0 $apb_inputs
set_input_delay  {*}$apb_edge -min 0.0  $apb_inputs
set_output_delay {*}$apb_edge -max 10.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0  $apb_outputs

# Scan chains: 0 to 6 on clk, 7 on apb_pclk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 2.9 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 3.2 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay  {*}$apb_edge  -max 2.9 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_edge  -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge  -max 3.2 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge  -min 0.0 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and clock domain crossings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] sifaka_rpe_crossings.sdc]

# scan_en and test_mode change only while the clocks are stopped between
# shift and capture. When the flow leaves them free, they are bounded like the
# resets and have no hold check.
if {[info exists ::scan_controls_free] && $::scan_controls_free} {
    set_input_delay 0.0 -clock clk [get_ports {scan_en test_mode}]
    # Static test controls: bounded from the pin instead of timed to a clock
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {scan_en test_mode}]
    # Static test controls: no hold relation to either clock
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}
