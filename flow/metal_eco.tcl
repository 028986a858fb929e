# ============================================================================
# metal_eco.tcl : revision B1 as a metal-only change of revision B
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] diode_nets.tcl]

set stage metal_eco
set start $::env(START_DB)
read_db $start
set ::clock_tree_built 1
read_flow_sdc $stage
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set old_id 0x52504542
set new_id 0x52504231

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Names as the database holds them, with the escapes of bus bits removed
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc find_net {name} {
    foreach net [[ord::get_db_block] getNets] {
        if {[plain [$net getName]] eq $name} {
            return $net
        }
    }
    stage_fail $::stage "no net $name"
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc group_insts {prefix} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$prefix." [plain [$inst getName]]] == 0} {
            lappend insts $inst
        }
    }
    if {![llength $insts]} {
        stage_fail $::stage "no cell of $prefix"
    }
    return $insts
}

# The one net that a group drives out of itself, and its driver
proc group_output {prefix} {
    set found {}
    foreach inst [group_insts $prefix] {
        set term [output_term $inst]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            continue
        }
        foreach load [net_loads [$term getNet]] {
            if {[string first "$prefix." [plain [[$load getInst] getName]]] != 0} {
                lappend found $term
                break
            }
        }
    }
    if {[llength $found] != 1} {
        stage_fail $::stage "$prefix drives [llength $found] nets out of itself, not one"
    }
    return [lindex $found 0]
}

# Nets that feed a group from outside, traced back through buffers
proc group_inputs {prefix} {
    set nets {}
    foreach inst [group_insts $prefix] {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {[$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set driver [driver_term $net]
            if {$driver ne "NULL" && [string first "$prefix." [plain [[$driver getInst] getName]]] == 0} {
                continue
            }
            while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                set net [[[$driver getInst] findITerm A] getNet]
                set driver [driver_term $net]
            }
            dict set nets [plain [$net getName]] 1
        }
    }
    return [lsort [dict keys $nets]]
}

proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc centre {terms} {
    set x 0.0
    set y 0.0
    foreach term $terms {
        set box [[$term getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]]
}

# A spare gate is free while its output is open and every input is still on
# one of its cluster's tie nets
proc spare_free {inst} {
    if {[string match *_diode [$inst getName]]} {
        return [expr {[[$inst findITerm A] getNet] eq "NULL"}]
    }
    set out [output_term $inst]
    if {$out eq "NULL" || [$out getNet] ne "NULL"} {
        return 0
    }
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && ([$term getNet] eq "NULL" ||
                ![string match spare_*_low* [[$term getNet] getName]])} {
            return 0
        }
    }
    return 1
}

# The cluster nearest a point with a free gate of every kind asked for
proc nearest_cluster {point kinds} {
    lassign $point x y
    set best ""
    set best_distance 0
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_[0-9]+)_flop$} [$inst getName] -> cluster]} {
            continue
        }
        set ok 1
        foreach kind $kinds {
            set gate [$block findInst ${cluster}_$kind]
            if {$gate eq "NULL" || ![spare_free $gate]} {
                set ok 0
                break
            }
        }
        if {!$ok} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $cluster
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        stage_fail $::stage "no spare cluster with free $kinds"
    }
    return $best
}

# The free gate of one of the kinds asked for nearest a point
proc nearest_gate {point kinds} {
    lassign $point x y
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_[0-9]+_([a-z0-9]+)$} [$inst getName] -> kind] || $kind ni $kinds ||
                ![spare_free $inst]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        stage_fail $::stage "no free spare of the kinds $kinds"
    }
    return $best
}

set touched [dict create]
set used    {}
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Moves one pin to a net, and marks the nets on both sides for rerouting.
# Spare cells and their tie nets are untouchable to the tools, so the mark is
# lifted around the change and set again.
proc with_touch {objects body} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    uplevel 1 $body
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc rewire {term net} {
    set old [$term getNet]
    with_touch [list [$term getInst] $old $net] {
        if {$old ne "NULL"} {
            touch $old
            $term disconnect
        }
        $term connect $net
    }
    touch $net
}

proc unhook {term} {
    set old [$term getNet]
    with_touch [list [$term getInst] $old] {
        $term disconnect
    }
    touch $old
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

# Worst setup slack at the slow corner and hold slack at the fast one of the
# paths through a pin
proc worst_through {pin} {
    set row {}
    foreach {check scene} {max slow min fast} {
        set paths [find_timing_paths -through [get_pins $pin] -path_delay $check -scenes $scene \
            -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
            lappend row [format %.3f [expr {1e9 * [[lindex $paths 0] slack]}]]
        } else {
            lappend row -
        }
    }
    return $row
}

proc pin_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Cells before the change
# ----------------------------------------------------------------------------

# Every cell keeps its master, place and orientation. This is checked again
# at the end of the stage.
proc cell_table {} {
    set table [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $table
}
set cells_before [cell_table]

# Timing of revision B on its own extraction, copied into this stage
file copy -force [file rootname $start].spef $build/start.spef
read_corner_parasitics $stage $build/start.spef

# ----------------------------------------------------------------------------
# Sector tests
# ----------------------------------------------------------------------------

# Only the changed nets lose their wires. The router may still move
# neighbouring wires on Metal2 to Metal5, but no cell.
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Each test becomes (d - 2) mod 16 below 5, on its difference d:
#   near = d[3] ? d[2] & d[1] : !(d[2] | d[1] & d[0])
# built from one a21oi, one and2 and one mux2 of the nearest cluster. The old
# gates stay in place with their output open.
set changes {}
set watched {}
foreach {prefix difference} {
    u_region_merge.u_upper_near u_region_merge.upper_difference
    u_region_merge.u_left_near  u_region_merge.left_difference
} {
    set bits [lmap k {0 1 2 3} {plain "$difference\[$k\]"}]
    set inputs [group_inputs $prefix]
    if {$inputs ne [lsort $bits]} {
        stage_fail $stage "$prefix reads $inputs, not $bits"
    }
    set d [lmap name $bits {find_net $name}]
    set driver [group_output $prefix]
    set near [$driver getNet]
    set cluster [nearest_cluster [centre [net_loads $near]] {a21oi and2 mux2}]
    set paths_before([plain [$near getName]]) [worst_through [pin_name $driver]]
    foreach net $d name $bits {
        set paths_before($name) [worst_through [pin_name [driver_term $net]]]
        lappend watched $name [pin_name [driver_term $net]]
    }

    set low  [$block findInst ${cluster}_a21oi]
    set high [$block findInst ${cluster}_and2]
    set mux  [$block findInst ${cluster}_mux2]
    set low_net  [new_net ${cluster}_eco_low]
    set high_net [new_net ${cluster}_eco_high]
    rewire [$low findITerm A1] [lindex $d 1]
    rewire [$low findITerm A2] [lindex $d 0]
    rewire [$low findITerm B1] [lindex $d 2]
    rewire [$low findITerm Y] $low_net
    rewire [$high findITerm A] [lindex $d 2]
    rewire [$high findITerm B] [lindex $d 1]
    rewire [$high findITerm X] $high_net
    rewire [$mux findITerm S] [lindex $d 3]
    rewire [$mux findITerm A0] $low_net
    rewire [$mux findITerm A1] $high_net
    unhook $driver
    rewire [$mux findITerm X] $near

    lappend used [$low getName] [$high getName] [$mux getName]
    lappend changes [list $prefix [plain [$near getName]] "$cluster a21oi and2 mux2"]
    lappend watched [plain [$near getName]] [pin_name [$mux findITerm X]]
}

# ----------------------------------------------------------------------------
# ID value
# ----------------------------------------------------------------------------

# Each bit of the ID has its own tie cell. A bit that changes takes the
# output of the nearest free spare gate whose tied inputs give the new value.
set ties [dict create]
foreach inst [group_insts u_apb_regs.u_id_value] {
    set term [output_term $inst]
    if {![regexp {id_value\[([0-9]+)\]$} [plain [[$term getNet] getName]] -> bit]} {
        stage_fail $stage "tie cell [$inst getName] drives [[$term getNet] getName], not an ID bit"
    }
    dict set ties $bit $term
}
set value 0
dict for {bit term} $ties {
    if {[[[$term getInst] getMaster] getName] eq "sg13g2_tiehi"} {
        set value [expr {$value | (1 << $bit)}]
    }
}
if {[dict size $ties] != 32 || $value != $old_id} {
    stage_fail $stage [format "the ID reads 0x%08x on %d tie cells, not 0x%08x" $value [dict size $ties] $old_id]
}

set ones  {inv nand2 nor2 xnor2 a21oi o21ai}
set zeros {buf and2 or2 xor2 mux2}
for {set bit 0} {$bit < 32} {incr bit} {
    set wanted [expr {($new_id >> $bit) & 1}]
    if {$wanted == (($old_id >> $bit) & 1)} {
        continue
    }
    set tie [dict get $ties $bit]
    set net [$tie getNet]
    set gate [nearest_gate [centre [net_loads $net]] [expr {$wanted ? $ones : $zeros}]]
    unhook $tie
    rewire [output_term $gate] $net
    lappend used [$gate getName]
    lappend changes [list "ID bit $bit" [plain [$net getName]] "[$gate getName] ($wanted)"]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set route_options [list -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
file delete $reports/${stage}_drc.rpt
detailed_route -output_drc $reports/${stage}_drc.rpt {*}$route_options

# An antenna on a changed net takes the free spare diode nearest its loads,
# since no diode can be added
set diodes {}
for {set round 0} {$round < 2} {incr round} {
    set antenna_nets [check_antennas -report_file $reports/${stage}_antennas.txt]
    if {!$antenna_nets} {
        break
    }
    set names {}
    dict for {name net} $touched {
        if {[ant::check_net_violation $name]} {
            lappend names $name
        }
    }
    if {![llength $names]} {
        stage_fail $stage "$antenna_nets antenna nets, none of them changed by this stage"
    }
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            stage_fail $stage "antenna report names $name, not a net"
        }
        set diode [nearest_gate [centre [net_loads $net]] diode]
        rewire [$diode findITerm A] $net
        touch $net
        lappend diodes [list [$diode getName] $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/${stage}_drc.rpt {*}$route_options
}
set antenna_nets [check_antennas -report_file $reports/${stage}_antennas.txt]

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

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set cells_after [cell_table]
if {[dict size $cells_after] != [dict size $cells_before]} {
    stage_fail $stage "[dict size $cells_before] cells before the change, [dict size $cells_after] after"
}
dict for {name entry} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $entry} {
        stage_fail $stage "cell $name was moved, resized, added or removed"
    }
}
if {[catch {check_placement -verbose} message]} {
    stage_fail $stage "check_placement: $message"
}
check_macros $stage
check_supplies $stage
# The change adds no cell, so each gate at an SRAM's edge keeps revision B's
# diode
lassign [macro_diodes_check $stage] diode_gates diode_count diode_drivers diode_farthest
if {$violations || $antenna_nets} {
    stage_fail $stage "$violations router violations, $antenna_nets nets over the antenna rule"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_def $build/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/final.v
write_db $build/final.odb.tmp

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
read_corner_parasitics $stage $build/final.spef
check_sram_outputs $stage
# No cell can be resized in a metal-only change, so a diode net over a limit
# stops the stage
lassign [diode_nets_check $stage] diode_nets diode_slew diode_capacitance

set report [open $reports/$stage.txt w]
puts $report [format "Spare cells used %6d" [llength $used]]
puts $report [format "Spare diodes     %6d" [llength $diodes]]
puts $report [format "Rerouted nets    %6d" [dict size $touched]]
puts $report [format "Router DRC       %6d" $violations]
puts $report [format "Antenna nets     %6d" $antenna_nets]
puts $report [format "SRAM-edge gates  %6d: %d with a diode of their own, %d with their driver beside them, farthest %.2f um" \
    $diode_gates $diode_count $diode_drivers $diode_farthest]
puts $report [format "Diode nets       %6d: worst slew %.1f %% and capacitance %.1f %% of the limit" \
    $diode_nets [expr {100 * $diode_slew}] [expr {100 * $diode_capacitance}]]
puts $report ""
puts $report [format "%-28s %-36s %s" change net spares]
foreach change $changes {
    puts $report [format "%-28s %-36s %s" {*}$change]
}
foreach entry $diodes {
    puts $report [format "%-28s %-36s %s" antenna [lindex $entry 1] [lindex $entry 0]]
}
puts $report ""
puts $report "Slack through the changed nets (ns), setup at the slow corner, hold at the fast one"
puts $report [format "%-36s %12s %12s %12s %12s" net setup_before setup_after hold_before hold_after]
foreach {name pin} $watched {
    lassign [worst_through $pin] setup hold
    set before {- -}
    if {[info exists paths_before($name)]} {
        set before $paths_before($name)
    }
    puts $report [format "%-36s %12s %12s %12s %12s" $name [lindex $before 0] $setup [lindex $before 1] $hold]
}
puts $report ""
puts $report "Rerouted nets"
puts $report [join [lsort [lmap name [dict keys $touched] {plain $name}]] "\n"]
puts $report ""
puts $report "Final"
puts $report [join [timing_summary $stage] "\n"]
close $report

set die [$block getDieArea]
save_image -resolution [expr {[$die dx] / double($dbu) / 2000}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/final.png

file rename -force $build/final.odb.tmp $build/final.odb
