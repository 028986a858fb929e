# ============================================================================
# cts.tcl : clock trees, timing repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

read_db $build/scan.odb
read_flow_sdc cts
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which reaches them well
# ahead of the flops. Their clock pins are taken off the clock here and hung
# on the register tree once it is built.
set sram_clocks {}
foreach term [[$block findNet clk] getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
        lappend sram_clocks $term
    }
}
foreach term $sram_clocks {
    $term disconnect
}
if {[llength $sram_clocks] != 7} {
    stage_fail cts "[llength $sram_clocks] SRAM clock pins found on clk, 7 expected"
}

set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too. Below a clock gate the
# tree builder can hang 16 branches on the root buffer of a small tree, so a
# buffer over the limit is copied onto its own input net and each copy takes
# a group of neighbouring loads. The copies keep the tree's depth, and the
# nets are taken from the leaves up, so that a parent sees its final loads.
set max_fanout 8
set copies     0
foreach net [lreverse [clock_nets]] {
    set loads  [net_loads $net]
    set driver [$net getFirstOutput]
    if {[llength $loads] <= $max_fanout || $driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    set size   [expr {([llength $loads] + $groups - 1) / $groups}]
    set ranked [lsort -integer -index 1 [lmap term $loads {list $term [lindex [$term getAvgXY] 1]}]]
    for {set group 1} {$group < $groups} {incr group} {
        set members [lrange $ranked [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set copy    [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$group"]
        set output  [odb::dbNet_create $block "[$net getName]_copy$group"]
        $output setSigType CLOCK
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm X] connect $output
        set sum_x 0
        set sum_y 0
        foreach member $members {
            set term [lindex $member 0]
            lassign [$term getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            $term disconnect
            $term connect $output
        }
        $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
puts "Clock buffers copied for fanout: $copies"

set tree_buffers 0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        incr tree_buffers
    }
}

# Leaf buffers of the free part of the clk tree: reached from the clock
# port through buffers alone, with no clock gate on the way, and driving
# flops directly. An SRAM hung below a clock gate would be clocked only
# when that gate is enabled.
set leaves {}
set nets   [list [$block findNet clk]]
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst   [$term getInst]
        set output [$inst findITerm X]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
        } elseif {[[$term getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
            set flops 1
        }
    }
    set driver [$net getFirstOutput]
    if {$flops && $driver ne "NULL"} {
        lappend leaves [$driver getInst]
    }
}
if {![llength $leaves]} {
    stage_fail cts "no leaf buffer of clk drives ungated flops"
}

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of the same cell as the nearest leaf buffer, driven
# from that leaf's own input net, so that the SRAM is clocked with the flops
# of that leaf. The buffer stands in the first row outside the SRAM halo, in
# front of the clock pin.
set row_height 3.78
set index 0
foreach term $sram_clocks {
    lassign [$term getAvgXY] found pin_x pin_y
    set ranked {}
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        lappend ranked [list $leaf [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    set chosen ""
    foreach entry [lsort -integer -index 1 $ranked] {
        set leaf   [lindex $entry 0]
        set parent [[$leaf findITerm A] getNet]
        if {[llength [$parent getITerms]] <= 8} {
            set chosen $leaf
            break
        }
    }
    if {$chosen eq ""} {
        stage_fail cts "no leaf of the tree can take the clock of [[$term getInst] getName]"
    }

    set sram   [[$term getInst] getBBox]
    set offset [expr {round(($::env(SRAM_HALO) + 0.5) * $dbu)}]
    if {$pin_y - [$sram yMin] < [$sram yMax] - $pin_y} {
        set y [expr {[$sram yMin] - $offset - round($row_height * $dbu)}]
    } else {
        set y [expr {[$sram yMax] + $offset}]
    }
    set buffer [odb::dbInst_create $block [$chosen getMaster] "sram_clock_buffer$index"]
    set net    [odb::dbNet_create $block "sram_clock$index"]
    $net setSigType CLOCK
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$chosen findITerm A] getNet]
    [$buffer findITerm X] connect $net
    $term connect $net
    incr index
}

global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again once the clocks are propagated.
set ::clock_tree_built 1
read_flow_sdc cts
estimate_parasitics -placement

set pre_repair [timing_summary cts_pre_repair]

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect

detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    stage_fail cts "check_placement: $message"
}
foreach term $sram_clocks {
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        stage_fail cts "[[$term getInst] getName] has no clock"
    }
}
check_macros cts
check_supplies cts
check_constraints cts

set over {}
foreach net [clock_nets] {
    set count [llength [net_loads $net]]
    if {$count > $max_fanout} {
        lappend over "[$net getName] ($count)"
    }
}
if {[llength $over]} {
    stage_fail cts "[llength $over] clock nets drive more than $max_fanout pins, first [lindex $over 0]"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Clock arrival at the flops and at the SRAMs: late at the slow corner and
# early at the fast one
proc arrival_line {label pins} {
    set late  [lmap pin $pins {get_property $pin arrival_max_rise}]
    set early [lmap pin $pins {get_property $pin arrival_min_rise}]
    set count [llength $pins]
    return [format "%-18s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $label $count \
        [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / $count}] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$early] / $count}] [tcl::mathfunc::max {*}$early]]
}

set report [open $reports/cts.txt w]
puts $report [format "Tree buffers %9d" $tree_buffers]
puts $report [format "Fanout copies %8d" $copies]
puts $report ""
puts $report [format "%-18s %6s %8s %8s %8s %8s %8s %8s" sinks count slow_min slow_mean slow_max \
    fast_min fast_mean fast_max]
set sram_pins [lmap term $sram_clocks {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]
foreach clock {clk apb_pclk} {
    set flops {}
    set srams {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[get_full_name $pin] in $sram_pins} {
            lappend srams $pin
        } else {
            lappend flops $pin
        }
    }
    puts $report [arrival_line "$clock flops" $flops]
    if {[llength $srams]} {
        puts $report [arrival_line "$clock SRAMs" $srams]
        foreach pin $srams {
            puts $report [format "  %-40s %8.3f %8.3f" [get_full_name $pin] \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        }
    }
}
puts $report ""
puts $report "Before repair"
puts $report [join $pre_repair "\n"]
puts $report ""
puts $report "After repair"
puts $report [join [timing_summary cts] "\n"]
close $report

report_clock_skew -setup -scenes slow > $reports/cts_clocks.txt
report_clock_skew -hold -scenes fast >> $reports/cts_clocks.txt
foreach clock {clk apb_pclk} {
    foreach scene {slow fast} {
        report_clock_latency -clocks $clock -scenes $scene >> $reports/cts_clocks.txt
    }
}

set die [$block getDieArea]
save_image -resolution [expr {[$die dx] / double($dbu) / 2000}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/cts.png

write_db $build/cts.odb
