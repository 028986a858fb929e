# ============================================================================
# area_budget.tcl : standard-cell area of a layout by cause
# ============================================================================

set placed_bound 61.5

# Stage databases, oldest first
set stages {pdn place_repaired place scan cts_tree cts grt route_tree route_balanced route final}

# Labels of the resizing rows. The speed grade adds steps to the place, cts
# and route stages, so there the first step writes the *_repaired or *_tree
# database, the route stage's balance writes route_balanced, and the labels
# of the later steps are set below.
set labels {
    place_repaired  "placement repair"
    place           "placement repair"
    scan            "scan stitching"
    cts_tree        "clock tree repair"
    cts             "clock tree repair"
    grt             "global route repair"
    route_tree      "detailed routing"
    route           "detailed routing"
    final           "routed repair"
}

# Class, label and name patterns of the cells added after synthesis, matched
# in this order
set classes {
    slew     "Slew, fanout and cap repair"      {{^(place|fanout|load_slew|max_cap|wire)\d+$}}
    trees    "Planned scan_en and reset trees"  {{^\w+_tree_\d+_\d+$}}
    ports    "Port buffers"                     {{^(input|output)\d+$}}
    setup    "Setup repair"                     {{^(rebuffer|split|clone)\d+$}}
    hold     "Hold repair"                      {{^hold\d+$}}
    clock    "Clock tree"                       {{^clkbuf_} {^clkload\d+$} {^delaybuf_\d+_}
                                                 {^sram_clock_buffer\d+$} {^clk_port_buffer$}
                                                 {^clock_balance_\d+_\d+$} {^clock_route_balance_\d+_\d+(_\d+)?$}
                                                 {^clock_skew_\d+$} {^sram_clock_delay_\d+$}
                                                 {_out_buffer$} {_copy\d+$}}
    scan     "Scan port buffers"                {{^scan_(in|out)_buffer\d+$}}
    spare    "Spare cells"                      {{^spare_\d+_}}
    antenna  "Antenna diodes"                   {{^ANTENNA_} {^macro_diode_\d+$}}
}

if {![info exists env(BUILD_DIR)]} {
    error "BUILD_DIR is not set"
}
set build $env(BUILD_DIR)
foreach stage {pdn final} {
    if {![file isfile $build/$stage.odb]} {
        error "missing $build/$stage.odb"
    }
}
set present [lmap stage $stages {expr {[file isfile $build/$stage.odb] ? $stage : [continue]}}]
if {"place_repaired" in $present} {
    dict set labels place "planned trees"
}
if {"cts_tree" in $present} {
    dict set labels cts "SRAM clock advance and repair"
}
if {"route_tree" in $present} {
    dict set labels route "routed clock balance"
}
if {"route_balanced" in $present} {
    dict set labels route_balanced "routed clock balance"
    dict set labels route "skew and sizing"
}

proc square_microns {area} {
    return [expr {$area / double($::dbu) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Cell areas
# ----------------------------------------------------------------------------

# Areas stay in database units squared, so that the classes add up exactly.
# Each cell's area is followed from stage to stage, and a name that drops out
# of a stage starts afresh when it comes back.
set index 0
set stage_rows {}
foreach stage $present {
    set db [odb::dbDatabase_create]
    odb::read_db $db $build/$stage.odb
    if {[$db getChip] eq "NULL"} {
        error "$build/$stage.odb holds no design"
    }
    set block [[$db getChip] getBlock]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    if {[$core dx] <= 0 || [$core dy] <= 0} {
        error "$build/$stage.odb has no core area"
    }

    set cells  0
    set count  0
    set macros 0
    set fill   0
    set srams  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [expr {[$master getWidth] * [$master getHeight]}]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            incr fill
            continue
        }
        if {[$master isBlock]} {
            incr macros $area
            incr srams
            continue
        }
        incr cells $area
        incr count
        set name [$inst getName]
        if {![info exists seen($name)] || $seen($name) != $index - 1} {
            set start($name)   $index
            set first($name)   $area
            set last($name)    $area
            set changes($name) {}
        } elseif {$area != $last($name)} {
            lappend changes($name) $stage [expr {$area - $last($name)}]
            set last($name) $area
        }
        set seen($name) $index
    }
    set free [expr {[$core dx] * [$core dy] - $macros}]
    lappend stage_rows [list $stage $count $cells $free]

    # Final classes
    if {$stage eq "final"} {
        foreach {class label patterns} $classes {
            set class_count($class) 0
            set class_area($class)  0
        }
        set class_count(other) 0
        set class_area(other)  0
        set class_count(logic) 0
        set class_area(logic)  0
        foreach row $present {
            set resize_count($row) 0
            set resize_area($row)  0
        }
        set later_count 0
        set later_area  0
        set other_names {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [$master isBlock]} {
                continue
            }
            set name [$inst getName]
            if {$start($name) == 0} {
                incr class_count(logic)
                incr class_area(logic) $first($name)
                foreach {row delta} $changes($name) {
                    incr resize_count($row)
                    incr resize_area($row) $delta
                }
                continue
            }
            set found other
            foreach {class label patterns} $classes {
                foreach pattern $patterns {
                    if {[regexp $pattern $name]} {
                        set found $class
                        break
                    }
                }
                if {$found ne "other"} {
                    break
                }
            }
            if {$found eq "other"} {
                lappend other_names $name
            }
            incr class_count($found)
            incr class_area($found) [expr {[$master getWidth] * [$master getHeight]}]
            if {[llength $changes($name)]} {
                incr later_count
                incr later_area [expr {$last($name) - $first($name)}]
            }
        }
        set final_count $count
        set final_cells $cells
        set final_free  $free
        set final_fill  $fill
        set final_srams $srams
    }
    odb::dbDatabase_destroy $db
    incr index
}

# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------

proc budget_row {class label count area} {
    set microns [square_microns $area]
    set points  [expr {100.0 * $area / $::final_free}]
    puts [format "%-48s %8d %12.2f %8.3f" $label $count $microns $points]
    lappend ::machine_lines [format "BUDGET %s %d %.2f" $class $count $microns]
}

set machine_lines {}
puts "Area budget of $build/final.odb"
puts ""
puts [format "%-48s %8s %12s %8s" class cells area_um2 points]
budget_row logic "Synthesized logic at synthesized size" $class_count(logic) $class_area(logic)
set sum $class_area(logic)
foreach row [lrange $present 1 end] {
    budget_row resize_$row "Resizing, [dict get $labels $row] ($row)" $resize_count($row) $resize_area($row)
    incr sum $resize_area($row)
}
foreach {class label patterns} $classes {
    budget_row $class $label $class_count($class) $class_area($class)
    incr sum $class_area($class)
}
budget_row other "Other" $class_count(other) $class_area(other)
incr sum $class_area(other)
budget_row total "Total standard cells" $final_count $final_cells
puts ""
puts [join $machine_lines "\n"]

# Cell counts of the resizing rows are cells already counted as logic
set cell_sum $class_count(other)
incr cell_sum $class_count(logic)
foreach {class label patterns} $classes {
    incr cell_sum $class_count($class)
}
set difference [expr {[square_microns $sum] - [square_microns $final_cells]}]
puts ""
puts [format "CHECK classes %.2f um2 in %d cells, total %.2f um2 in %d cells, difference %.2f um2" \
    [square_microns $sum] $cell_sum [square_microns $final_cells] $final_count $difference]
if {abs($difference) > 1.0 || $cell_sum != $final_count} {
    error "the classes do not add up to the total"
}

set utilization [expr {100.0 * $final_cells / $final_free}]
set allowed     [expr {$placed_bound / 100.0 * $final_free}]
puts ""
puts [format "%-24s %12.2f um2 (%d SRAMs and %d fill cells left out)" "Core less SRAMs" \
    [square_microns $final_free] $final_srams $final_fill]
puts [format "%-24s %12.2f um2" "Standard cells" [square_microns $final_cells]]
puts [format "%-24s %12.3f %%" "Placed utilization" $utilization]
puts [format "%-24s %12.2f um2 (%.3f points)" "Left to the $placed_bound % bound" \
    [square_microns [expr {$allowed - $final_cells}]] [expr {$placed_bound - $utilization}]]
puts [format "UTILIZATION %.3f BOUND %.1f LEFT %.2f" $utilization $placed_bound \
    [square_microns [expr {$allowed - $final_cells}]]]

# Notes
puts ""
puts "Note: repair_design, setup repair and hold repair all resize cells in place, so a"
puts "resize cannot be told by name. Resizing of synthesized cells is listed by the stage"
puts "database in which the size changed."
puts [format "Note: %d added cells were resized after the stage that added them, %.2f um2 in all." \
    $later_count [square_microns $later_area]]
puts "They are counted at their final size in the class that added them."
puts "Note: placement's place* buffers come from the placer's timing-driven pass, which"
puts "runs repair_design and then rebuffers every net, and are counted as slew repair."
if {!$class_count(other)} {
    puts "Note: no cell is left as other."
} else {
    set prefixes [dict create]
    foreach name $other_names {
        dict incr prefixes [regsub {\d.*$} $name {}]
    }
    puts "Note: other cells by name prefix: [join [lmap {prefix number} $prefixes {string cat $prefix " ($number)"}] {, }]"
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

puts ""
puts [format "%-16s %8s %12s %8s %10s %8s" stage cells area_um2 util_% change_um2 points]
set previous ""
foreach row $stage_rows {
    lassign $row stage count cells free
    set utilization [expr {100.0 * $cells / $free}]
    if {$previous eq ""} {
        set change 0.0
        set points 0.0
    } else {
        lassign $previous previous_cells previous_utilization
        set change [square_microns [expr {$cells - $previous_cells}]]
        set points [expr {$utilization - $previous_utilization}]
    }
    puts [format "%-16s %8d %12.2f %8.3f %+10.2f %+8.3f" $stage $count [square_microns $cells] $utilization $change $points]
    set previous [list $cells $utilization]
}
puts ""
foreach row $stage_rows {
    lassign $row stage count cells free
    puts [format "STAGE %s %d %.2f %.3f" $stage $count [square_microns $cells] [expr {100.0 * $cells / $free}]]
}
