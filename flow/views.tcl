# ============================================================================
# views.tcl : hand-off views of the final database
# ============================================================================

# With VIEW_CORNER set, the session loads that corner alone and writes its
# timing model. With several corners loaded, the fast model would take the
# slow corner's clock-to-output and hide hold misses at the chip level. With
# VIEW_MODE set to shift, it writes the shift mode's constraints alone.

set build $::env(BUILD_DIR)
set views $build/views
file mkdir $views
set_thread_count $::env(THREADS)
set design $::env(DESIGN)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set corner ""
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
}
switch -- $corner {
    slow    { set libs [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIB_SLOW)] }
    fast    { set libs [concat $::env(CELL_LIB_FAST) $::env(SRAM_LIB_FAST)] }
    typ     { set libs [concat $::env(CELL_LIB_TYP) $::env(SRAM_LIB_TYP)] }
    ""      { set libs [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIB_SLOW)] }
    default { utl::error FLW 20 "views: no corner named $corner" }
}
foreach lib $libs {
    read_liberty $lib
}

# Each corner reads the final extraction with its own capacitance scaling,
# as the routed repair wrote it
read_db $build/final.odb
set spef $build/final.spef
if {$corner in {slow fast}} {
    set spef $build/final_$corner.spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set mode func
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
}
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc

if {$corner eq ""} {
    write_sdc -no_timestamp $views/${design}_$mode.sdc
    if {$mode ne "func"} {
        exit
    }
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model carries the tree's insertion delay, so the clocks' source latency
# is set to zero
if {$corner ne ""} {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
    exit
}

# ----------------------------------------------------------------------------
# Abstract, netlist, constraints and pin list
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog $views/$design.v

# Pins in their order along each edge, the west edge from north to south and
# the south edge from west to east
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set rows  {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set edge [lindex [lsort -integer -index 1 [list \
                [list west  [expr {$x - [$die xMin]}]] \
                [list east  [expr {[$die xMax] - $x}]] \
                [list south [expr {$y - [$die yMin]}]] \
                [list north [expr {[$die yMax] - $y}]]]] 0 0]
            set order [dict get {west 0 north 1 east 2 south 3} $edge]
            set along [expr {$edge in {west east} ? [$die yMax] - $y : $x}]
            lappend rows [list $order $along [format "%s,%s,%s,%s,%.3f,%.3f" $edge [$bterm getName] \
                [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
        }
    }
}
set file [open $views/${design}_pins.csv w]
puts $file "edge,pin,direction,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    puts $file [lindex $row 2]
}
close $file
