# ============================================================================
# finish.tcl : routed repair, fill, final views and timing
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] antenna_margin.tcl]
source [file join [file dirname [info script]] diode_nets.tcl]

# The stage repairs the routed database FINISH_FROM and writes FINISH_TO.
# Revision B runs it a second time, as stage eco, on its own output.
set from  [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "route"}]
set to    [expr {[info exists ::env(FINISH_TO)] ? $::env(FINISH_TO) : "final"}]
set stage [expr {[info exists ::env(FINISH_STAGE)] ? $::env(FINISH_STAGE) : "finish"}]

read_db $build/$from.odb
set ::clock_tree_built 1
read_flow_sdc $stage
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# Setup, hold, slew and capacitance are repaired once more on the routed
# wires, with the route stage's extraction read for each corner, because the
# estimates before routing miss by tens of picoseconds at both corners and by
# far more on long nets with weak drivers. Placed cells are locked around the
# legaliser, so only new and resized cells move.
read_corner_parasitics $stage $build/$from.spef
set before_eco [timing_summary ${stage}_pre_eco]

# Fill from an earlier round makes way for new and resized cells
remove_fillers

# The pins of each signal net, so that a net whose pins the repair swaps
# without changing a cell is found and routed again
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    return [lsort $pins]
}
set net_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set net_pins [$net getName] [net_pins $net]
    }
}

set masters [dict create]
set locked  {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Electrical repair keeps each cell's footprint
global_route -start_incremental
repair_design -match_cell_footprint -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
# The second round (stage eco) swaps no pins: a swap reroutes two nets that
# the repair judged on their old wires, and no later round mends what that
# costs (revision A's second round in R44 swapped the inputs of one
# sg13g2_nand3_1 back and took setup from +0.031 to -0.003 ns)
set swap_option [expr {$stage eq "eco" ? "-skip_pin_swap" : ""}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) {*}$swap_option
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
# A net that its antenna diode takes over the fanout limit is split by a
# buffer, and a net that carries a diode has its driver sized up to its own
# family's stronger cell, which the footprint rule above does not allow, where
# its slew or capacitance lies within the margins of the limit on the
# extraction
set split [diode_nets_split $stage [diode_nets]]
set sized [diode_nets_size $stage [diode_nets] $::env(SLEW_MARGIN) $::env(CAP_MARGIN)]

# A resized cell is freed, so that the legaliser can move it off its locked
# neighbours
foreach inst $locked {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# A gate at an SRAM's edge that the repair, or an earlier step, moved onto a
# net of its own gets its diode here, once the repair's cells are legal, so
# that a new driver is judged where it stands; new diodes are routed with the
# repair
set macro_diodes [macro_diodes_add $stage]
macro_diodes_legalise $macro_diodes

# Wires of every net on a new or resized cell are removed for the router
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        continue
    }
    incr changed
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
# So are the wires of every net whose pins changed with no cell changed (a
# pin swap of the timing repair)
set swapped 0
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]] &&
        (![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne [net_pins $net])} {
        dict set touched [$net getName] $net
        incr swapped
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
global_route -end_incremental

set route_options [list -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
file delete $reports/${stage}_drc.rpt
if {$changed || $swapped} {
    detailed_route -output_drc $reports/${stage}_drc.rpt {*}$route_options
}

# The router's antenna check measures the wires by the abstracts' model,
# which can read a little under the ratio that the GDS gives (a standard-cell
# gate at 199.8 by the router's measure read 200.3 on Metal4 in the grade's
# GDS), and repair_antennas' ratio margin does not apply to the kit's
# cumulative metal bound. Each gate within ANTENNA_MARGIN percent of its
# bound by the router's measure therefore gets a diode beside its cell, and
# its net is routed again.
set ratio_report $build/${stage}_antenna_ratios.txt
check_antennas -verbose -report_file $ratio_report
set near_limit [antenna_near_limit $stage $ratio_report [expr {1.0 - $::env(ANTENNA_MARGIN) / 100.0}]]
file delete $ratio_report
set margin_diodes {}
set margin_sized {}
if {[llength $near_limit]} {
    global_route -start_incremental
    set margin_diodes [diodes_beside_terms $stage [lmap entry $near_limit {lindex $entry 0}]]
    set margin_sized [diode_nets_split ${stage}_margin [diode_nets $margin_diodes]]
    lappend margin_sized {*}[diode_nets_size ${stage}_margin [diode_nets $margin_diodes] \
        $::env(SLEW_MARGIN) $::env(CAP_MARGIN)]
    macro_diodes_legalise [concat $margin_diodes $margin_sized]
    set margin_nets [diode_nets $margin_diodes]
    foreach inst $margin_sized {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend margin_nets $net
            }
        }
    }
    foreach net [lsort -unique $margin_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $reports/${stage}_drc.rpt {*}$route_options
}
set file [open $reports/${stage}_near_limit.txt w]
puts $file [format "%-70s %-10s %10s %10s" pin layer ratio bound]
foreach entry $near_limit {
    lassign $entry term value bound layer
    puts $file [format "%-70s %-10s %10.2f %10.2f" "[[$term getInst] getName]/[[$term getMTerm] getName]" \
        $layer $value $bound]
}
close $file

set antenna_nets [check_antennas -report_file $reports/${stage}_antennas.txt]
if {$antenna_nets} {
    repair_antennas $::env(ANTENNA_CELL) -iterations 1
    global_connect
    detailed_route -output_drc $reports/${stage}_drc.rpt {*}$route_options
    set antenna_nets [check_antennas -report_file $reports/${stage}_antennas.txt]
}

set violations 0
if {[file exists $reports/${stage}_drc.rpt]} {
    set file [open $reports/${stage}_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $file
}
if {$violations} {
    stage_fail $stage "$violations router violations after the routed repair"
}
# A signal net with two pins or more and no wires is open
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    stage_fail $stage "[llength $unrouted] signal nets without wires after the routed repair, first [lindex $unrouted 0]"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only: decap cells break the Metal1 spacing rule on this kit
filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    stage_fail $stage "check_placement: $message"
}
check_macros $stage
check_supplies $stage
lassign [macro_diodes_check $stage] diode_gates diode_count diode_drivers diode_farthest
if {$antenna_nets} {
    stage_fail $stage "$antenna_nets nets over the antenna rule"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The database and the DEF are written ahead of extraction, which drops the
# router's patches. The database is renamed once the reports are done.
write_def $build/$to.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/$to.v
write_db $build/$to.odb.tmp

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The extractor's own annotation does not hold for both corners of this
# session, so its SPEF is read back for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$to.spef
read_corner_parasitics $stage $build/$to.spef
check_sram_outputs $stage
lassign [diode_nets_check $stage] diode_nets diode_slew diode_capacitance

set report [open $reports/$stage.txt w]
puts $report [format "Changed cells %8d" $changed]
puts $report [format "Rerouted nets %8d (%d with pins swapped and no cell changed)" [dict size $touched] $swapped]
puts $report [format "Router DRC    %8d" $violations]
puts $report [format "Antenna nets  %8d" $antenna_nets]
puts $report [format "Margin diodes %8d (gates within %s %% of the antenna bound)" [llength $margin_diodes] $::env(ANTENNA_MARGIN)]
puts $report [format "SRAM-edge gates %6d: %d with a diode of their own (%d new), %d with their driver beside them, farthest %.2f um" \
    $diode_gates $diode_count [llength $macro_diodes] $diode_drivers $diode_farthest]
puts $report [format "Diode nets    %8d: %d split at the fanout limit, %d drivers sized up, %d cells for margin diodes, worst slew %.1f %% and capacitance %.1f %% of the limit" \
    $diode_nets [llength $split] [llength $sized] [llength $margin_sized] \
    [expr {100 * $diode_slew}] [expr {100 * $diode_capacitance}]]
puts $report ""
puts $report "Before the routed repair"
puts $report [join $before_eco "\n"]
puts $report ""
puts $report "Final"
puts $report [join [timing_summary $stage] "\n"]
close $report

set die [$block getDieArea]
save_image -resolution [expr {[$die dx] / double($dbu) / 2000}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/$to.png

file rename -force $build/$to.odb.tmp $build/$to.odb
