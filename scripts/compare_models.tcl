# ============================================================================
# compare_models.tcl : timing model against the block at one corner
# ============================================================================

# COMPARE_SIDE=block runs in openroad on the final database, and
# COMPARE_SIDE=model runs in sta on a wrapper of the corner's timing model,
# then writes the table from both sides' figures.

set build  $::env(BUILD_DIR)
set design $::env(DESIGN)
set corner $::env(COMPARE_CORNER)
set side   $::env(COMPARE_SIDE)
set views  $build/views
set work   $views/compare
set model  $views/${design}_$corner.lib
file mkdir $work

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set groups {
    cand_outputs  output {m_axis_cand_tdata[*] m_axis_cand_tvalid m_axis_cand_tlast irq_frame_done}
    apb_outputs   output {apb_prdata[*] apb_pready apb_pslverr}
    pixel_inputs  input  {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tuser s_axis_pix_tlast}
    apb_inputs    input  {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}
}

# Arrival at an output, and latest (setup) or earliest (hold) arrival that an
# input may have, all from the clock edge at the clock port
set figures {
    output {late max early min}
    input  {setup max hold min}
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

switch -- $corner {
    slow    { set cell_lib $::env(CELL_LIB_SLOW); set sram_libs $::env(SRAM_LIB_SLOW); set spef $build/final_slow.spef }
    fast    { set cell_lib $::env(CELL_LIB_FAST); set sram_libs $::env(SRAM_LIB_FAST); set spef $build/final_fast.spef }
    typ     { set cell_lib $::env(CELL_LIB_TYP);  set sram_libs $::env(SRAM_LIB_TYP);  set spef $build/final.spef }
    default { error "compare: no corner named $corner" }
}

if {$side eq "block"} {
    foreach lib [concat $cell_lib $sram_libs] {
        read_liberty $lib
    }
    read_db $build/final.odb
    read_spef $spef
} elseif {$side eq "model"} {
    file delete $views/compare_$corner.txt
    if {![file exists $model]} {
        error "compare: no timing model $model"
    }
    read_liberty $cell_lib
    read_liberty $model
    set cell [get_lib_cells ${design}_$corner/$design]
    if {$cell eq ""} {
        error "compare: $model has no cell $design"
    }

    # Wrapper whose ports connect straight to the macro's pins
    set names {}
    set declarations {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set range ""
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                regexp {\[(\d+)\]$} [[$members next] name] -> bit
                lappend bits $bit
            }
            $members finish
            set bits [lsort -integer $bits]
            set range "\[[lindex $bits end]:[lindex $bits 0]\] "
        }
        lappend names [$port name]
        lappend declarations "    [sta::liberty_port_direction $port] $range[$port name];"
    }
    $ports finish
    set connections {}
    foreach name $names {
        lappend connections "        .$name\($name\)"
    }
    set wrapper $work/${corner}_wrapper.v
    set stream [open $wrapper w]
    puts $stream "module ${design}_wrapper ([join $names {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "    $design u_macro (\n[join $connections ,\n]\n    );"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${design}_wrapper
} else {
    error "compare: COMPARE_SIDE is block or model, not $side"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The wrapper has none of the block's internal pins, so the crossing
# exceptions on them are reported as not found and dropped there.
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc worst_path {args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args -group_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

set stream [open $work/${corner}_$side.csv w]
puts $stream "group,port,figure,ps"
foreach {group direction patterns} $groups {
    foreach pattern $patterns {
        if {[llength [get_ports -quiet $pattern]] == 0} {
            error "compare: no port matches $pattern"
        }
    }
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        foreach {figure delay} [dict get $figures $direction] {
            if {$direction eq "output"} {
                set path_end [worst_path -to $port -path_delay $delay]
            } else {
                set path_end [worst_path -from $port -path_delay $delay]
            }
            if {$path_end eq ""} {
                set value none
            } elseif {$direction eq "output"} {
                set value [$path_end data_arrival_time]
            } else {
                set start [[[$path_end path] start_path] arrival]
                set sign [expr {$delay eq "max" ? 1 : -1}]
                set value [expr {$start + $sign * [$path_end slack]}]
            }
            if {$value ne "none"} {
                set value [format %.2f [expr {$value * 1e12}]]
            }
            puts $stream "$group,$name,$figure,$value"
        }
    }
}
close $stream

if {$side eq "block"} {
    exit
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

proc read_figures {file} {
    if {![file exists $file]} {
        error "compare: no figures in $file"
    }
    set stream [open $file]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    if {[lindex $lines 0] ne "group,port,figure,ps"} {
        error "compare: $file does not start with its header"
    }
    set found {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        lassign $fields group port figure value
        if {[llength $fields] != 4 || ($value ne "none" && ![string is double -strict $value])} {
            error "compare: unreadable line in $file: $line"
        }
        dict set found $group|$port|$figure $value
    }
    return $found
}

set block_figures [read_figures $work/${corner}_block.csv]
set model_figures [read_figures $work/${corner}_model.csv]

# A positive difference is pessimistic for late arrivals and hold, and
# optimistic for early arrivals and setup.
set optimistic_sign {late -1 early 1 setup 1 hold -1}

set problems {}
set notes {}
set rows {}
set details [open $work/${corner}_ports.csv w]
puts $details "group,port,figure,block_ps,model_ps,difference_ps"
foreach {group direction patterns} $groups {
    foreach {figure delay} [dict get $figures $direction] {
        set compared 0
        set pathless {}
        set low  ""
        set high ""
        set worst ""
        foreach key [lsort -dictionary [dict keys $block_figures $group|*|$figure]] {
            set port [lindex [split $key |] 1]
            set block [dict get $block_figures $key]
            if {![dict exists $model_figures $key]} {
                lappend problems "$port $figure: in the block, not in the model"
                continue
            }
            set modelled [dict get $model_figures $key]
            if {$block eq "none" && $modelled eq "none"} {
                lappend pathless $port
                puts $details "$group,$port,$figure,none,none,"
                continue
            }
            if {$block eq "none" || $modelled eq "none"} {
                lappend problems "$port $figure: block $block, model $modelled"
                continue
            }
            set difference [expr {$modelled - $block}]
            puts $details [format "%s,%s,%s,%.2f,%.2f,%.2f" $group $port $figure $block $modelled $difference]
            incr compared
            if {$low eq "" || $difference < $low} {
                set low $difference
            }
            if {$high eq "" || $difference > $high} {
                set high $difference
            }
            if {$worst eq "" || abs($difference) > abs([lindex $worst 1])} {
                set worst [list $port $difference]
            }
        }
        foreach key [dict keys $model_figures $group|*|$figure] {
            if {![dict exists $block_figures $key]} {
                lappend problems "[lindex [split $key |] 1] $figure: in the model, not in the block"
            }
        }
        if {$compared == 0} {
            lappend problems "$group $figure: no port has a path in both"
            continue
        }
        lassign $worst worst_port worst_difference
        set direction_word [expr {$worst_difference * [dict get $optimistic_sign $figure] > 0 ? "optimistic" : "pessimistic"}]
        lappend rows [list $group $figure $compared [llength $pathless] $low $high $worst_difference $direction_word $worst_port]
        if {[llength $pathless]} {
            lappend notes "$group $figure, no path in the block or the model: [join $pathless { }]"
        }
    }
}
close $details

set limit ""
if {[info exists ::env(COMPARE_LIMIT_PS)] && $::env(COMPARE_LIMIT_PS) ne ""} {
    set limit $::env(COMPARE_LIMIT_PS)
    if {![string is double -strict $limit]} {
        error "compare: COMPARE_LIMIT_PS is $limit"
    }
    foreach row $rows {
        if {abs([lindex $row 6]) > $limit} {
            lappend problems "[lindex $row 0] [lindex $row 1]: [lindex $row 8] differs by [format %.1f [lindex $row 6]] ps"
        }
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set stream [open $views/compare_$corner.txt w]
puts $stream "Timing model $model against the block at the $corner corner"
puts $stream "Block: $build/final.odb with [file tail $spef], propagated clocks"
puts $stream "Model: wrapper of one instance, ports connected straight to the macro"
puts $stream "Both: constraints/${design}_func.sdc"
puts $stream "Difference: model less block, in ps, worst over rise and fall"
puts $stream ""
puts $stream [format "%-14s %-7s %6s %9s %9s %9s %9s  %-12s %s" group figure ports no_path lowest highest worst side worst_port]
foreach row $rows {
    lassign $row group figure compared pathless low high worst word port
    puts $stream [format "%-14s %-7s %6d %9d %9.1f %9.1f %9.1f  %-12s %s" $group $figure $compared $pathless $low $high $worst $word $port]
}
if {[llength $notes]} {
    puts $stream ""
    foreach note $notes {
        puts $stream $note
    }
}
puts $stream ""
if {$limit eq ""} {
    puts $stream "No limit was applied to the differences."
} else {
    puts $stream "Limit on every difference: $limit ps"
}
if {[llength $problems]} {
    puts $stream "FAIL"
    foreach problem $problems {
        puts $stream "    $problem"
    }
} else {
    puts $stream "PASS"
}
close $stream

set stream [open $views/compare_$corner.txt]
puts -nonewline [read $stream]
close $stream
if {[llength $problems]} {
    exit 1
}
