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
    slow    { set cell_lib $::env(CELL_LIB_SLOW); set sram_libs $::env(SRAM_LIB_SLOW) }
    fast    { set cell_lib $::env(CELL_LIB_FAST); set sram_libs $::env(SRAM_LIB_FAST) }
    typ     { set cell_lib $::env(CELL_LIB_TYP);  set sram_libs $::env(SRAM_LIB_TYP) }
    ""      { set cell_lib $::env(CELL_LIB_SLOW); set sram_libs $::env(SRAM_LIB_SLOW) }
    default { utl::error FLW 20 "views: no corner named $corner" }
}
foreach lib [concat $cell_lib $sram_libs] {
    read_liberty $lib
}

# Each corner reads the final extraction with its own capacitance scaling,
# as the routed repair wrote it
read_db $build/final.odb
set spef $build/final.spef
if {$corner in {slow fast}} {
    set spef $build/final_$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set mode func
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
}
set ::clock_tree_built 1
set constraints constraints/${design}_$mode.sdc

if {$corner eq ""} {
    read_spef $spef
    read_sdc $constraints
    write_sdc -no_timestamp $views/${design}_$mode.sdc
    if {$mode ne "func"} {
        exit
    }
}

# The chip's constraints load the outputs, so the model keeps no load of its
# own. The load is cleared before the extraction is read, because read_sdc
# times the block for the mean clock arrival and OpenSTA keeps the reduced
# port nets with the signed-off load in them after set_load changes it.
if {$corner ne ""} {
    read_sdc $constraints
    set_load 0 [all_outputs]
    read_spef $spef
    set scratch $views/model_$corner
    file delete -force $scratch
    file mkdir $scratch
}

# ----------------------------------------------------------------------------
# Input drive
# ----------------------------------------------------------------------------

# Every input keeps the signed-off driving cell, which gives the clock trees
# and the first stages the slews of sign-off. The chip drives each pin again
# into the model's lumped pin capacitance, and that delay is taken off the
# wire arcs from each input port. An arc near the pin can end slightly
# negative, because the lumped load gives more delay than the extracted net
# does there.
if {$corner ne ""} {
    set stream [open $constraints]
    set text [read $stream]
    close $stream
    set drive_line {^set_driving_cell\s+(.*\S)\s+\[all_inputs\]\s*$}
    if {[regexp -all -line -- $drive_line $text] != 1} {
        utl::error FLW 21 "views: $constraints has no single set_driving_cell line on \[all_inputs\]"
    }
    regexp -line -- $drive_line $text -> drive_cell

    set scene [sta::cmd_scene]
    set stream [open $scratch/loads.csv w]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set net [[[sta::find_pin $name] term] net]
        if {$net ne "NULL"} {
            puts $stream [format "%s,%.6f" $name [expr {[$net capacitance $scene max] * 1e12}]]
        }
    }
    close $stream

    # OpenROAD holds the block alone, so sta times the driving cell into each
    # pin load on a netlist of its own
    set ::env(DRIVE_LIBS)   $cell_lib
    set ::env(DRIVE_CELL)   $drive_cell
    set ::env(DRIVE_LOADS)  $scratch/loads.csv
    set ::env(DRIVE_DELAYS) $scratch/drive.csv
    if {[catch {exec sta -no_init -no_splash -exit scripts/drive_delay.tcl > $scratch/drive.log 2>@1}]} {
        utl::error FLW 23 "views: drive delays failed, see $scratch/drive.log"
    }
    set stream [open $scratch/drive.csv]
    set lines [split [string trim [read $stream]] \n]
    close $stream

    sta::find_delays
    set assigned {}
    foreach line $lines {
        lassign [split $line ,] name rise fall
        set port [get_ports $name]
        foreach edge [get_timing_edges -from $port] {
            set load [get_property $edge to_pin]
            foreach {edge_rf drive} [list rise $rise fall $fall] {
                lappend assigned [list $port $load $edge_rf \
                    [expr {[get_property $edge delay_max_$edge_rf] - $drive}]]
            }
        }
    }
    foreach arc $assigned {
        lassign $arc port load edge_rf delay
        set_assigned_delay -net -$edge_rf -from $port -to $load $delay
    }
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model carries the tree's insertion delay, so the clocks' source latency
# is set to zero
if {$corner ne ""} {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$corner $scratch/underated.lib
}

# ----------------------------------------------------------------------------
# Derated setup and hold
# ----------------------------------------------------------------------------

# write_timing_model leaves set_timing_derate out, and the chip derates the
# model's delay arcs but not its setup and hold values. Each value is moved by
# what the derate does to the block's own figure at that pin: the latest
# arrival that meets setup and the earliest that meets hold, per data edge and
# capturing clock.
proc input_figures {} {
    set found {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach edge_rf {rise fall} {
            foreach {check delay} {setup max hold min} {
                foreach path_end [find_timing_paths -${edge_rf}_from $port -path_delay $delay -group_path_count 1] {
                    set clock [$path_end target_clk]
                    if {$clock eq "NULL" || $clock eq ""} {
                        continue
                    }
                    set start [[[$path_end path] start_path] arrival]
                    if {$check eq "setup"} {
                        set value [expr {($start + [$path_end slack]) * 1e9}]
                    } else {
                        set value [expr {($start - [$path_end slack]) * 1e9}]
                    }
                    set key $name|$edge_rf|$check|[get_name $clock]
                    if {![dict exists $found $key]
                        || ($check eq "setup" && $value < [dict get $found $key])
                        || ($check eq "hold" && $value > [dict get $found $key])} {
                        dict set found $key $value
                    }
                }
            }
        }
    }
    return $found
}

if {$corner ne ""} {
    # write_timing_model gives each reset the setup check of its first
    # synchronizer stage, not the pin's max-delay bound, so the figures of
    # the resets are taken with the bound lifted
    unset_path_exceptions -setup -from [get_ports {rst_n apb_presetn}]
    set derated [input_figures]
    unset_timing_derate
    set underated [input_figures]

    set clock_of {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_of [get_full_name $source] [get_name $clock]
        }
    }

    set stream [open $scratch/underated.lib]
    set lines [split [read $stream] \n]
    close $stream
    set missing {}
    set output {}
    set pin ""
    set check ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set check ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set check ""
            set clock ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
            set clock [expr {[dict exists $clock_of $related] ? [dict get $clock_of $related] : $related}]
        } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> check]} {
        } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge_rf]} {
        } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
            set key $pin|$edge_rf|$check|$clock
            if {![dict exists $derated $key] || ![dict exists $underated $key]} {
                lappend missing "$pin $edge_rf $check $clock"
            } else {
                set shift [expr {[dict get $underated $key] - [dict get $derated $key]}]
                if {$check eq "hold"} {
                    set shift [expr {-$shift}]
                }
                set line $head[format %.5f [expr {$value + $shift}]]$tail
            }
        }
        lappend output $line
    }
    if {[llength $missing]} {
        utl::error FLW 24 "views: no block figure for [llength $missing] checks of the model: [join [lrange $missing 0 9] {, }]"
    }
    set stream [open $views/${design}_$corner.lib w]
    puts -nonewline $stream [join $output \n]
    close $stream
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
