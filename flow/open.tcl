# ============================================================================
# open.tcl : corners, constraints and checks shared by the stages
# ============================================================================

set build   $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIB_SLOW)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(CELL_LIB_FAST) $::env(SRAM_LIB_FAST)] {
    read_liberty -corner fast $lib
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Keeps the database for a look at the cause, then stops the stage
proc stage_fail {stage message} {
    write_db $::build/$stage-failed.odb
    utl::error FLW 1 "$stage: $message"
}

# The functional constraints with scan_en and test_mode left free. Any
# warning while they are read (a name that matches nothing, above all) fails
# the stage.
proc read_flow_sdc {stage} {
    set ::scan_controls_free 1
    utl::teeStringBegin
    read_sdc constraints/sifaka_rpe_func.sdc
    set text [utl::teeStringEnd]
    if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $text line]} {
        stage_fail $stage "the constraints do not read cleanly: $line"
    }
}

# Unclocked registers, ports without delays, unconstrained endpoints and loops
# fail the stage. Scan inputs that no chain drives yet wait for stitching.
proc check_constraints {stage} {
    set file  [open $::reports/${stage}_constraints.txt w]
    set found {}
    foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set pins {}
        foreach pin [lrange $finding 1 end] {
            set net [get_nets -of_objects [get_pins -quiet $pin]]
            if {[regexp {/SCD$} $pin] && $net in {"" NULL}} {
                continue
            }
            lappend pins $pin
        }
        if {[llength $finding] > 1 && ![llength $pins]} {
            continue
        }
        puts $file [lindex $finding 0]
        foreach pin $pins {
            puts $file "  $pin"
        }
        lappend found "[lindex $finding 0] [lrange $pins 0 2]"
    }
    close $file
    if {[llength $found]} {
        stage_fail $stage "check_setup is not clean: [lindex $found 0]"
    }
}

# Macros fixed, inside the core, on the manufacturing grid and clear of each other
proc check_macros {stage} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            stage_fail $stage "macro $name is [$inst getPlacementStatus], not fixed"
        }
        foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$value % $grid} {
                stage_fail $stage "macro $name is off the manufacturing grid"
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stage_fail $stage "macro $name lies outside the core"
        }
        foreach {other x0 y0 x1 y1} $placed {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                stage_fail $stage "macros $name and $other overlap"
            }
        }
        lappend placed $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {![llength $placed]} {
        stage_fail $stage "no macro found"
    }
}

# Every instance supply pin on its net, and each grid joined to its pins
proc check_supplies {stage} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        stage_fail $stage "[llength $open] supply pins are unconnected, first [lindex $open 0]"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $::reports/${stage}_grid_$net.rpt} message]} {
            stage_fail $stage "check_power_grid -net $net: $message"
        }
    }
}

# SRAM outputs within Liberty's capacitance limit at both corners, with the
# parasitics that the stage last estimated or read. The report's violators
# must agree in number with the timer's own count, or the stage fails.
proc check_sram_outputs {stage} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -digits 3
    set text [sta::redirect_string_end]
    set file [open $::reports/${stage}_sram_outputs.txt w]
    puts $file $text
    close $file
    set count [sta::max_capacitance_violation_count]
    set lines [regexp -all -inline -line {^[ \t]*\S+[ \t]+\S+[ \t]+\S+[ \t]+\S+[ \t]+\(VIOLATED\)[ \t]*$} $text]
    if {[llength $lines] != $count} {
        stage_fail $stage "[llength $lines] lines read from a capacitance report of $count violations"
    }
    set over [lsearch -all -inline -regexp $lines {/A_DOUT\[[0-9]+\]}]
    if {[llength $over]} {
        stage_fail $stage "[llength $over] SRAM outputs over their capacitance limit, first [string trim [lindex $over 0]]"
    }
    return $count
}

# Nets of the clock network, from the clock ports through buffers,
# inverters, muxes and clock gates, in order from the roots
proc clock_nets {} {
    set block [ord::get_db_block]
    set nets  [list [$block findNet clk] [$block findNet apb_pclk]]
    set seen  [dict create]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            set output ""
            if {[string match sg13g2_*lgcp_* $master] && [[$term getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            } elseif {[regexp {^sg13g2_(buf|inv|mux2)_} $master]} {
                set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
            }
            if {$output ni {"" NULL} && [$output getNet] ne "NULL" &&
                ![dict exists $seen [[$output getNet] getName]]} {
                dict set seen [[$output getNet] getName] 1
                lappend nets [$output getNet]
            }
        }
    }
    return $nets
}

# Input pins on a net
proc net_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            lappend loads $term
        }
    }
    return $loads
}

# Wire capacitance is taken 12 % above the extracted nominal at the slow
# corner and 12 % below it at the fast corner, as the sign-off corners define
# their parasitics. Each corner gets a copy of the SPEF with its unit scaled.
proc read_corner_parasitics {stage spef} {
    set input [open $spef]
    set text  [read $input]
    close $input
    foreach {corner unit} {slow 1.12 fast 0.88} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled]} {
            stage_fail $stage "$spef has no capacitance unit of 1 PF"
        }
        set output [open [file rootname $spef]_$corner.spef w]
        puts -nonewline $output $scaled
        close $output
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
}

# Setup at the slow corner and hold at the fast one, as lines for a stage
# report, and the ten worst paths of each into their own files. Endpoint pins
# are taken first, because each report_checks frees the paths that
# find_timing_paths returned.
proc timing_summary {stage} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set lines [list \
        [format "Setup WNS   %10.3f ns (slow corner)" [expr {1e9 * [sta::worst_slack_scene slow max]}]] \
        [format "Setup TNS   %10.3f ns (slow corner)" [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]] \
        [format "Hold WNS    %10.3f ns (fast corner)" [expr {1e9 * [sta::worst_slack_scene fast min]}]] \
        [format "Hold TNS    %10.3f ns (fast corner)" [expr {1e9 * [sta::total_negative_slack_scene_cmd $fast min]}]] \
        [format "Hold WNS    %10.3f ns (slow corner)" [expr {1e9 * [sta::worst_slack_scene slow min]}]] \
        [format "Hold TNS    %10.3f ns (slow corner)" [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow min]}]]]
    foreach {check scene name} {max slow setup min fast hold} {
        set ends [find_timing_paths -path_delay $check -scenes $scene -group_path_count 10 \
            -endpoint_path_count 1 -sort_by_slack]
        set worst [lmap end [lrange $ends 0 9] {$end pin}]
        set file $::reports/${stage}_paths_$name.txt
        file delete $file
        foreach pin $worst {
            report_checks -path_delay $check -scenes $scene -to $pin \
                -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $file
        }
    }
    return $lines
}
