# ============================================================================
# finish.tcl : fill, final views and extracted timing
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

read_db $build/route.odb
set ::clock_tree_built 1
read_flow_sdc finish
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set antenna_nets [check_antennas -report_file $reports/finish_antennas.txt]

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
    stage_fail finish "check_placement: $message"
}
check_macros finish
check_supplies finish
if {$antenna_nets} {
    stage_fail finish "$antenna_nets nets over the antenna rule"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The database and the DEF are written ahead of extraction, which drops the
# router's patches. The database becomes final.odb once the reports are done.
write_def $build/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/final.v
write_db $build/final.odb.tmp

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The extractor's own annotation does not hold for both corners of this
# session, so its SPEF is read back for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

set report [open $reports/finish.txt w]
puts $report [format "Antenna nets %9d" $antenna_nets]
puts $report ""
puts $report [join [timing_summary finish] "\n"]
close $report

set die [$block getDieArea]
save_image -resolution [expr {[$die dx] / double($dbu) / 2000}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/final.png

file rename -force $build/final.odb.tmp $build/final.odb
