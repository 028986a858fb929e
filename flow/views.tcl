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
set constraints constraints/${design}_$mode.sdc

# The timing models are written with no driving cell on the clock ports,
# because write_timing_model folds that cell's delay into every arc and the
# chip's own constraints drive the macro's clock pins once more. The signed-off
# file is read from a copy of constraints/ with its one driving cell line
# narrowed to the data inputs, so that the crossings file it sources is found.
if {$corner ne ""} {
    set stream [open $constraints]
    set text [read $stream]
    close $stream
    set drive {^(set_driving_cell\s[^\n]*)\[all_inputs\]([ \t]*)$}
    if {[regexp -all -line -- $drive $text] != 1} {
        utl::error FLW 21 "views: $constraints has no single set_driving_cell line on \[all_inputs\]"
    }
    regsub -line -- $drive $text {\1[all_inputs -no_clocks]\2} text
    set scratch $views/constraints_$corner
    file delete -force $scratch
    file mkdir $scratch
    foreach file [glob constraints/*.sdc] {
        file copy $file $scratch
    }
    set constraints $scratch/[file tail $constraints]
    set stream [open $constraints w]
    puts -nonewline $stream $text
    close $stream
}
read_sdc $constraints

if {$corner ne ""} {
    file delete -force $scratch
    set data_inputs {}
    foreach port [all_inputs -no_clocks] {
        lappend data_inputs [get_full_name $port]
    }
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] in $data_inputs} {
                utl::error FLW 22 "views: clock port [get_full_name $source] would keep its driving cell"
            }
        }
    }

    # The chip's constraints load the outputs, so the model adds no load of
    # its own to the output arcs
    set_load 0 [all_outputs]
}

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
