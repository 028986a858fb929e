# ============================================================================
# route.tcl : detailed routing, fill and the final views
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

read_db $build/grt.odb
set ::clock_tree_built 1
read_flow_sdc route
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {![grt::have_routes]} {
    stage_fail route "the database holds no global routes"
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set route_options [list -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]

detailed_route -output_drc $reports/route_drc.rpt {*}$route_options

# Diodes added for what the routed wires break cost one more routing pass
set antenna_rounds 0
while {[check_antennas -report_file $reports/route_antennas.txt] && $antenna_rounds < 2} {
    repair_antennas $::env(ANTENNA_CELL) -iterations 5
    global_connect
    detailed_route -output_drc $reports/route_drc.rpt {*}$route_options
    incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]

set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set file [open $reports/route_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $file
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
    stage_fail route "check_placement: $message"
}
check_macros route
check_supplies route

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The database and the DEF are written ahead of extraction, which drops the
# router's patches. A database that the router left with violations is kept
# for a look at them, under its own name.
write_def $build/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/final.v
if {$violations || $antenna_nets} {
    write_db $build/route-failed.odb
} else {
    write_db $build/final.odb
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set wire_length 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
        incr wire_length [$wire getLength]
    }
}

set report [open $reports/route.txt w]
puts $report [format "Router DRC   %9d" $violations]
puts $report [format "Antenna nets %9d (after %d repair rounds)" $antenna_nets $antenna_rounds]
puts $report [format "Wire length  %9.0f um (signal and clock)" [expr {double($wire_length) / $dbu}]]
puts $report ""
puts $report [join [timing_summary route] "\n"]
close $report

set die [$block getDieArea]
save_image -resolution [expr {[$die dx] / double($dbu) / 2000}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/final.png

if {$violations || $antenna_nets} {
    utl::error FLW 2 "route: $violations router violations, $antenna_nets nets over the antenna rule"
}
