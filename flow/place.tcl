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
# SRAM read flops
# ----------------------------------------------------------------------------

# An SRAM output is rated for 64 fF only, and its data arrive 5.3 ns into the
# cycle, so each flop that an A_DOUT pin drives is set in front of that pin,
# two rows deep outside the halo, and held there through global placement.
# The legaliser then only packs them.
set row_height [expr {round(3.78 * $dbu)}]
set offset     [expr {round(($::env(SRAM_HALO) + 0.5) * $dbu)}]
set read_flops {}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    set box  [$sram getBBox]
    set pins {}
    foreach term [$sram getITerms] {
        if {![string match A_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} {
            continue
        }
        lassign [$term getAvgXY] found pin_x pin_y
        foreach load [[$term getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set flop [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || [$flop findITerm SCD] eq "NULL"} {
                stage_fail place "[$sram getName]/[[$term getMTerm] getName] drives [$flop getName], not a flop's D"
            }
            lappend pins [list $flop $pin_x $pin_y]
        }
    }
    set index 0
    foreach entry [lsort -integer -index 1 $pins] {
        lassign $entry flop pin_x pin_y
        set depth [expr {($index % 2) * $row_height}]
        if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
            set y [expr {[$box yMin] - $offset - $row_height - $depth}]
        } else {
            set y [expr {[$box yMax] + $offset + $depth}]
        }
        set x [expr {$pin_x - [[$flop getMaster] getWidth] / 2}]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        lappend read_flops $flop
        incr index
    }
}
if {![llength $read_flops]} {
    stage_fail place "no flop is driven by an SRAM output"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set options [list -density $::env(PLACE_DENSITY) -routability_driven]
if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
global_placement {*}$options
foreach flop $read_flops {
    $flop setPlacementStatus PLACED
}
source [file join [file dirname [info script]] spares.tcl]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The margin covers the gap between the placement estimate and extracted
# wires on the SRAM outputs, whose limit Liberty gives.
estimate_parasitics -placement
buffer_ports
repair_design -cap_margin $::env(CAP_MARGIN)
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
check_sram_outputs place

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
