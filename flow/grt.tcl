# ============================================================================
# grt.tcl : global routing and antenna repair
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] diode_nets.tcl]

read_db $build/cts.odb
set ::clock_tree_built 1
read_flow_sdc grt
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Metal2 and Metal3 keep most of their tracks for the detailed router, which
# then spends far less time on the crowded lower layers.
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Runs the global router and returns the total overflow of its last
# congestion table
proc route_globally {args} {
    utl::teeStringBegin
    set failed [catch {global_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        stage_fail grt "global_route: $message"
    }
    set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log]
    if {![llength $totals]} {
        stage_fail grt "no total overflow in the global router's report"
    }
    return [lindex $totals end]
}

set overflow [route_globally -congestion_report_file $reports/grt_congestion.rpt -verbose]
if {$overflow > 0} {
    stage_fail grt "global routing leaves an overflow of $overflow"
}

estimate_parasitics -global_routing
set before_repair [timing_summary grt_pre_repair]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Routed wires are longer than placement's estimate, so timing is repaired
# again, and only the nets that the repair touched are routed anew.
global_route -start_incremental
repair_design -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_connect
# The incremental pass may stop on congestion around the repair's cells
# (GRT-0116), which the full pass below can clear; that pass decides
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Diodes at the SRAMs' edges
# ----------------------------------------------------------------------------

# Placed ahead of the full pass, so that every route joins them
set macro_diodes [macro_diodes_add grt]
macro_diodes_legalise $macro_diodes
global_connect

# A full pass gives the final congestion table
set overflow [route_globally -congestion_report_file $reports/grt_congestion_repair.rpt -verbose]
if {$overflow > 0} {
    stage_fail grt "global routing after repair leaves an overflow of $overflow"
}

estimate_parasitics -global_routing
set before_antennas [timing_summary grt_pre_antenna]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ANTENNA_CELL)} {
        incr diodes
    }
}
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Drivers of the diode nets
# ----------------------------------------------------------------------------

# The diodes came after the repair. A net that its diode takes over the
# fanout limit is split by a buffer, and then each net that carries a diode
# has its driver sized up where its slew or capacitance lies within
# SLEW_MARGIN or CAP_MARGIN percent of the limit on the routed estimate. New
# and resized cells are legalised with every other cell held, and their nets
# routed again before the next step reads the estimate.
set sized {}
foreach step {split size} {
    global_route -start_incremental
    if {$step eq "split"} {
        set cells [diode_nets_split grt [diode_nets]]
    } else {
        set cells [diode_nets_size grt [diode_nets] $::env(SLEW_MARGIN) $::env(CAP_MARGIN)]
    }
    if {[llength $cells]} {
        macro_diodes_legalise $cells
    }
    global_connect
    global_route -end_incremental
    estimate_parasitics -global_routing
    dict set sized $step $cells
}
lassign [macro_diodes_check grt] diode_gates diode_count diode_drivers diode_farthest
lassign [diode_nets_check grt] diode_nets diode_slew diode_capacitance

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    stage_fail grt "check_placement: $message"
}
check_supplies grt
check_constraints grt
check_sram_outputs grt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $reports/grt.txt w]
puts $report [format "Overflow    %10d" $overflow]
puts $report [format "Diodes      %10d" $diodes]
puts $report [format "SRAM-edge gates %6d: %d with a diode of their own (%d new), %d with their driver beside them, farthest %.2f um" \
    $diode_gates $diode_count [llength $macro_diodes] $diode_drivers $diode_farthest]
puts $report [format "Diode nets  %10d: %d split at the fanout limit, %d drivers sized up, worst slew %.1f %% and capacitance %.1f %% of the limit" \
    $diode_nets [llength [dict get $sized split]] [llength [dict get $sized size]] \
    [expr {100 * $diode_slew}] [expr {100 * $diode_capacitance}]]
puts $report ""
puts $report "Before repair"
puts $report [join $before_repair "\n"]
puts $report ""
puts $report "Before antenna repair"
puts $report [join $before_antennas "\n"]
puts $report ""
puts $report "After antenna repair"
puts $report [join [timing_summary grt] "\n"]
close $report

set die [$block getDieArea]
save_image -resolution [expr {[$die dx] / double($dbu) / 2000}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/grt.png

write_db $build/grt.odb
