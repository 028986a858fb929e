# ============================================================================
# grade_trees.tcl : scan enable and reset trees of the speed grade
# ============================================================================

# Placement repair buffers scan_en and the two synchronized resets as fanout
# trees of small buffers: at 6.25 ns the scan_en tree took 5.9 ns through
# 947 buffers. Here each of these nets loses its repair buffers and gets a
# planned tree instead. Its loads are split in halves along the longer side
# of their bounding box until each group holds at most 8, a buffer is placed
# at the centre of each group, and the buffers become the loads of the next
# level up, until the net's own driver takes at most 8 of them.

source [file join [file dirname [info script]] open.tcl]

read_db $build/place_repaired.odb
read_flow_sdc grade_trees
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE_CELLS)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set fanout 8

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Buffers below a net, through buffers only
proc tree_buffers {net} {
    set found {}
    set nets  [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [net_loads $net] {
            set inst [$term getInst]
            if {[is_buffer $inst]} {
                lappend found $inst
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

# Groups of at most $size pins, by halving along the longer side
proc split_groups {terms size} {
    if {[llength $terms] <= $size} {
        return [list $terms]
    }
    set points [lmap term $terms {list $term {*}[lrange [$term getAvgXY] 1 2]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set groups [expr {([llength $terms] + $size - 1) / $size}]
    set half   [expr {(($groups + 1) / 2) * $size}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_groups [lrange $sorted $half end] $size]]
}

set core [$block getCoreArea]
proc centre {terms} {
    set sum_x 0
    set sum_y 0
    foreach term $terms {
        lassign [$term getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set report [open $reports/grade_trees.txt w]
puts $report [format "%-12s %8s %8s %8s %8s" net loads removed buffers levels]
foreach {name masters} $::env(GRADE_TREES) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        stage_fail grade_trees "no net $name"
    }
    set old [lmap inst [tree_buffers $net] {$inst getName}]
    if {[llength $old]} {
        remove_buffers {*}$old
    }
    set net   [$block findNet $name]
    set loads [net_loads $net]
    if {[llength $loads] <= $fanout} {
        stage_fail grade_trees "$name has [llength $loads] loads only"
    }
    set sinks [llength $loads]

    set level   0
    set created 0
    set masters [split $masters ,]
    while {[llength $loads] > $fanout} {
        set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
        set next {}
        set index 0
        foreach group [split_groups $loads $fanout] {
            set buffer [odb::dbInst_create $block $master "${name}_tree_${level}_$index"]
            set output [odb::dbNet_create $block "${name}_tree_${level}_${index}_out"]
            foreach term $group {
                $term disconnect
                $term connect $output
            }
            [$buffer findITerm X] connect $output
            [$buffer findITerm A] connect $net
            lassign [centre $group] x y
            set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
            set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [$buffer findITerm A]
            incr index
            incr created
        }
        set loads $next
        incr level
    }
    puts $report [format "%-12s %8d %8d %8d %8d" $name $sinks [llength $old] $created $level]
}
close $report

global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    stage_fail grade_trees "check_placement: $message"
}
check_supplies grade_trees
check_constraints grade_trees

set lines [timing_summary grade_trees]
set report [open $reports/grade_trees.txt a]
puts $report ""
puts $report [join $lines "\n"]
foreach {label arguments} [list \
        "scan_en to scan enables" [list -from [get_ports scan_en] -to [get_pins -hierarchical */SCE]] \
        "reset recovery"          [list -to [get_pins -hierarchical */RESET_B]]] {
    set path [lindex [find_timing_paths -path_delay max -scenes slow {*}$arguments -sort_by_slack] 0]
    if {$path eq ""} {
        stage_fail grade_trees "no path for $label"
    }
    puts $report [format "%-24s arrival %6.3f ns, slack %6.3f ns (slow corner)" $label \
        [expr {1e9 * [$path data_arrival_time]}] [expr {1e9 * [$path slack]}]]
}
close $report

write_db $build/place.odb
