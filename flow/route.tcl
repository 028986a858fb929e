# ============================================================================
# route.tcl : detailed routing and antenna repair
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
    repair_antennas $::env(ANTENNA_CELL) -iterations 1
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
# Checks
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    stage_fail route "check_placement: $message"
}
check_supplies route
if {$violations || $antenna_nets} {
    stage_fail route "$violations router violations, $antenna_nets nets over the antenna rule"
}

# The database is written ahead of extraction, which drops the router's
# patches
write_db $build/route.odb.tmp

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/route.spef
read_corner_parasitics route $build/route.spef

set report [open $reports/route.txt w]
puts $report [format "Router DRC   %9d" $violations]
puts $report [format "Antenna nets %9d (after %d repair rounds)" $antenna_nets $antenna_rounds]
puts $report ""
puts $report [join [timing_summary route] "\n"]
close $report

file rename -force $build/route.odb.tmp $build/route.odb
