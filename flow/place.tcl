# ============================================================================
# place.tcl : global placement, repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

read_db $build/pdn.odb
read_flow_sdc place
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 $::env(ROUTE_ADJUSTMENT)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set options [list -density $::env(PLACE_DENSITY) -routability_driven]
if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
global_placement {*}$options

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
global_connect

# Setup at the slow corner and hold at the fast one; the clocks are still
# ideal, so hold is repaired only where a path is short even without skew.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    stage_fail place "check_placement: $message"
}
check_macros place
check_supplies place
check_constraints place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set cell_area 0.0
set sram_area 0.0
set cells     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set report [open $reports/place.txt w]
puts $report [format "Cells       %10d" $cells]
puts $report [format "Cell area   %10.0f um2" $cell_area]
puts $report [format "Utilization %10.1f %% of the core less the SRAMs" \
    [expr {100 * $cell_area / ($core_area - $sram_area)}]]
puts $report [format "Setup WNS   %10.3f ns (slow corner)" [expr {1e9 * [sta::worst_slack_scene slow max]}]]
puts $report [format "Setup TNS   %10.3f ns (slow corner)" \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]]
puts $report [format "Hold WNS    %10.3f ns (fast corner)" [expr {1e9 * [sta::worst_slack_scene fast min]}]]
close $report

# The ten worst paths over all path groups, setup at the slow corner and hold
# at the fast one. Endpoint pins are taken first, because each report_checks
# frees the paths that find_timing_paths returned.
foreach {check scene file} {max slow place_paths_setup.txt min fast place_paths_hold.txt} {
    set ends [find_timing_paths -path_delay $check -scenes $scene -group_path_count 10 \
        -endpoint_path_count 1 -sort_by_slack]
    set worst [lmap end [lrange $ends 0 9] {$end pin}]
    file delete $reports/$file
    foreach pin $worst {
        report_checks -path_delay $check -scenes $scene -to $pin \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
            >> $reports/$file
    }
}

set die [$block getDieArea]
save_image -resolution [expr {[$die dx] / double($dbu) / 2000}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/place.png

write_db $build/place.odb
