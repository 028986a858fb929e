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

set sdc_dir constraints
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
    set sdc_dir $::env(SDC_DIR)
}
set constraints $sdc_dir/${design}_func.sdc
if {![file exists $constraints]} {
    error "compare: no constraints $constraints"
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set groups {
    cand_outputs   output {m_axis_cand_tdata[*] m_axis_cand_tvalid m_axis_cand_tlast irq_frame_done}
    pixel_outputs  output {s_axis_pix_tready}
    apb_outputs    output {apb_prdata[*] apb_pready apb_pslverr}
    pixel_inputs   input  {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tuser s_axis_pix_tlast}
    cand_inputs    input  {m_axis_cand_tready}
    apb_inputs     input  {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}
    reset_inputs   input  {rst_n apb_presetn}
    scan_inputs    input  {scan_in[*]}
    scan_outputs   output {scan_out[*]}
    test_inputs    input  {scan_en test_mode}
}

# Figures that the functional constraints leave without a path on either
# side. Every port of such a group must have no path in the block and none in
# the model, and the reason is printed with the table.
set without_paths {
    {reset_inputs hold}  "set_false_path -hold from both resets leaves no hold or removal check"
    {test_inputs setup}  "set_case_analysis 0 holds scan_en and test_mode, and the models are of the functional mode only"
    {test_inputs hold}   "set_case_analysis 0 holds scan_en and test_mode, and the models are of the functional mode only"
}

# Largest difference allowed at any port, in ps. Optimism is a model that
# looks better than the block, pessimism one that looks worse.
set optimism_bound    10.0
set pessimism_bound   10.0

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
read_sdc $constraints

# write_timing_model gives each reset the setup check of its first
# synchronizer stage against the clock pin. The pin's max-delay bound ignores
# clock latency, which a model with the insertion delay folded into its checks
# can't express, so the bound is lifted on both sides and the setup checks are
# compared.
foreach {group direction patterns} $groups {
    if {$group eq "reset_inputs"} {
        unset_path_exceptions -setup -from [get_ports $patterns]
    }
}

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

# Each data edge at the port is a figure of its own, so that an error on the
# edge that is not the worst one still shows
set stream [open $work/${corner}_$side.csv w]
puts $stream "group,port,figure,edge,ps"
foreach {group direction patterns} $groups {
    foreach pattern $patterns {
        if {[llength [get_ports -quiet $pattern]] == 0} {
            error "compare: no port matches $pattern"
        }
    }
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        foreach {figure delay} [dict get $figures $direction] {
            foreach edge_rf {rise fall} {
                if {$direction eq "output"} {
                    set path_end [worst_path -${edge_rf}_to $port -path_delay $delay]
                } else {
                    set path_end [worst_path -${edge_rf}_from $port -path_delay $delay]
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
                puts $stream "$group,$name,$figure,$edge_rf,$value"
            }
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
    if {[lindex $lines 0] ne "group,port,figure,edge,ps"} {
        error "compare: $file does not start with its header"
    }
    set found {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        lassign $fields group port figure edge_rf value
        if {[llength $fields] != 5 || $edge_rf ni {rise fall}
            || ($value ne "none" && ![string is double -strict $value])} {
            error "compare: unreadable line in $file: $line"
        }
        dict set found $group|$port|$figure|$edge_rf $value
    }
    return $found
}

set block_figures [read_figures $work/${corner}_block.csv]
set model_figures [read_figures $work/${corner}_model.csv]

# A positive difference is optimistic for early arrivals and setup, and
# pessimistic for late arrivals and hold
set optimistic_sign {late -1 early 1 setup 1 hold -1}

set problems {}
set notes {}
set rows {}
set worst_optimism  {}
set worst_pessimism {}
set details [open $work/${corner}_ports.csv w]
puts $details "group,port,figure,edge,block_ps,model_ps,difference_ps,optimism_ps"
foreach {group direction patterns} $groups {
    foreach {figure delay} [dict get $figures $direction] {
        set expected_none [dict exists $without_paths [list $group $figure]]
        set compared {}
        set pathless {}
        set most_optimistic  {}
        set most_pessimistic {}
        foreach key [lsort -dictionary [dict keys $block_figures $group|*|$figure|*]] {
            lassign [split $key |] - port - edge_rf
            set label "$port $figure $edge_rf"
            set block [dict get $block_figures $key]
            if {![dict exists $model_figures $key]} {
                lappend problems "$label: in the block, not in the model"
                continue
            }
            set modelled [dict get $model_figures $key]
            if {$block eq "none" && $modelled eq "none"} {
                dict lappend pathless $port $edge_rf
                puts $details "$group,$port,$figure,$edge_rf,none,none,,"
                continue
            }
            if {$expected_none} {
                lappend problems "$label: block $block, model $modelled, where no path is expected"
                continue
            }
            if {$block eq "none" || $modelled eq "none"} {
                lappend problems "$label: block $block, model $modelled"
                continue
            }
            set difference [expr {$modelled - $block}]
            set optimism [expr {$difference * [dict get $optimistic_sign $figure]}]
            puts $details [format "%s,%s,%s,%s,%.2f,%.2f,%.2f,%.2f" $group $port $figure $edge_rf \
                $block $modelled $difference $optimism]
            dict set compared $port 1
            if {![llength $most_optimistic] || $optimism > [lindex $most_optimistic 0]} {
                set most_optimistic [list $optimism "$port $edge_rf"]
            }
            if {![llength $most_pessimistic] || -$optimism > [lindex $most_pessimistic 0]} {
                set most_pessimistic [list [expr {-$optimism}] "$port $edge_rf"]
            }
            if {$optimism > $optimism_bound} {
                lappend problems [format "%s: optimistic by %.1f ps" $label $optimism]
            }
            if {-$optimism > $pessimism_bound} {
                lappend problems [format "%s: pessimistic by %.1f ps" $label [expr {-$optimism}]]
            }
        }
        foreach key [dict keys $model_figures $group|*|$figure|*] {
            if {![dict exists $block_figures $key]} {
                lassign [split $key |] - port - edge_rf
                lappend problems "$port $figure $edge_rf: in the model, not in the block"
            }
        }
        if {$expected_none} {
            continue
        }
        if {![dict size $compared]} {
            lappend problems "$group $figure: no port has a path in both"
            continue
        }

        # A port without a path at either edge is listed by name alone
        set unpathed {}
        dict for {port edges} $pathless {
            if {[llength $edges] == 2} {
                lappend unpathed $port
            } else {
                lappend unpathed "$port ($edges)"
            }
        }
        set pathless $unpathed
        lappend rows [list $group $figure [dict size $compared] [llength $pathless] {*}$most_optimistic {*}$most_pessimistic]
        foreach {name pair} [list worst_optimism $most_optimistic worst_pessimism $most_pessimistic] {
            if {![llength [set $name]] || [lindex $pair 0] > [lindex [set $name] 0]} {
                set $name [list {*}$pair $figure]
            }
        }
        if {[llength $pathless]} {
            lappend notes "$group $figure, no path in the block or the model: [join $pathless { }]"
        }
    }
}
close $details

if {[info exists ::env(COMPARE_LIMIT_PS)] && $::env(COMPARE_LIMIT_PS) ne ""} {
    lappend problems "COMPARE_LIMIT_PS is no longer read, the bounds are set in scripts/compare_models.tcl"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set stream [open $views/compare_$corner.txt w]
puts $stream "Timing model $model against the block at the $corner corner"
puts $stream "Block: $build/final.odb with [file tail $spef], propagated clocks"
puts $stream "Model: wrapper of one instance, ports connected straight to the macro"
puts $stream "Both: $constraints, the setup bound from the resets lifted"
puts $stream "Optimism and pessimism: model against block, in ps, each data edge compared and the worst shown"
puts $stream ""
puts $stream [format "%-14s %-7s %6s %8s %10s  %-27s %11s  %s" group figure ports no_path optimism port pessimism port]
foreach row $rows {
    lassign $row group figure compared pathless optimism optimistic_port pessimism pessimistic_port
    puts $stream [format "%-14s %-7s %6d %8d %10.1f  %-27s %11.1f  %s" $group $figure $compared $pathless \
        $optimism $optimistic_port $pessimism $pessimistic_port]
}
if {[llength $notes]} {
    puts $stream ""
    foreach note $notes {
        puts $stream $note
    }
}
puts $stream ""
puts $stream "Not compared, no path expected in the block or the model:"
foreach {pair reason} $without_paths {
    puts $stream "    [join $pair { }]: $reason"
}
puts $stream ""
if {[llength $worst_optimism]} {
    lassign $worst_optimism value port_edge figure
    puts $stream [format "Largest optimism:  %6.1f ps at %s %s %s, bound %.1f ps" $value [lindex $port_edge 0] $figure \
        [lindex $port_edge 1] $optimism_bound]
}
if {[llength $worst_pessimism]} {
    lassign $worst_pessimism value port_edge figure
    puts $stream [format "Largest pessimism: %6.1f ps at %s %s %s, bound %.1f ps" $value [lindex $port_edge 0] $figure \
        [lindex $port_edge 1] $pessimism_bound]
}
if {[llength $problems]} {
    puts $stream "FAIL $corner: [llength $problems] problems"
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
