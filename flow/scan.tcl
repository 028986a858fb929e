# ============================================================================
# scan.tcl : scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

read_db $build/place.odb
read_flow_sdc scan
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

# Follows a clock net through the clock gates and collects its flops. Any
# other cell on a clock net stops the stage, because the chains would then
# miss its flops.
proc clock_flops {net} {
    set flops {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$term getMTerm] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            set flops [concat $flops [clock_flops [[$inst findITerm GCLK] getNet]]]
        } elseif {[string match RM_IHPSG13_* $master]} {
            continue
        } elseif {$pin eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        } else {
            stage_fail scan "[$inst getName]/$pin ($master) on clock net [$net getName]"
        }
    }
    return $flops
}

set domain_flops(clk)      [clock_flops [$block findNet clk]]
set domain_flops(apb_pclk) [clock_flops [$block findNet apb_pclk]]

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set clocked [expr {[llength $domain_flops(clk)] + [llength $domain_flops(apb_pclk)]}]
if {$clocked != $scan_flops} {
    stage_fail scan "$clocked flops found on the clocks, $scan_flops scan flops in the design"
}

# ----------------------------------------------------------------------------
# Shift units
# ----------------------------------------------------------------------------

# The stages of every synchronizer (rpe_sync and rpe_reset_sync) shift as one
# unit, in stage order, and a chain never ends on one. A first stage then
# feeds only its second stage, on both the data and the scan input, which
# keeps the synchronizer intact for the crossing check.
set groups [dict create]
set units  {}
foreach domain {clk apb_pclk} {
    set domain_units($domain) {}
    foreach inst $domain_flops($domain) {
        set name [$inst getName]
        if {[regexp {^(.*)\.stage([0-9])_q(\\\[[0-9]+\\\])?\$} $name -> prefix stage bit]} {
            dict set groups $domain "$prefix$bit" $stage $inst
        } else {
            lappend domain_units($domain) [list $inst]
        }
    }
    if {![dict exists $groups $domain]} {
        continue
    }
    dict for {key stages} [dict get $groups $domain] {
        set chain {}
        foreach stage [lsort -integer [dict keys $stages]] {
            lappend chain [dict get $stages $stage]
        }
        foreach first [lrange $chain 0 end-1] second [lrange $chain 1 end] {
            if {[[$first findITerm Q] getNet] ne [[$second findITerm D] getNet]} {
                stage_fail scan "synchronizer $key: [$first getName] does not feed [$second getName]"
            }
        }
        lappend domain_units($domain) $chain
    }
}

# Centre of a unit in microns
proc unit_centre {unit} {
    set x 0.0
    set y 0.0
    foreach inst $unit {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $unit]
    return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Orders the units of half a band in columns along x, up one column and down
# the next. The column width balances the vertical runs against the
# horizontal jumps. Direction 1 runs east, -1 west.
proc order_half {entries direction} {
    if {[llength $entries] < 2} {
        return [lmap entry $entries {lindex $entry 0}]
    }
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set width [expr {max(5.0, sqrt(3.0 * max($x1 - $x0, 1.0) * max($y1 - $y0, 1.0) / [llength $entries]))}]
    set keyed {}
    foreach entry $entries {
        lassign $entry unit x y
        set column [expr {int(($direction > 0 ? $x - $x0 : $x1 - $x) / $width)}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $unit $column $height]
    }
    return [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}]
}

# A domain's units are cut into bands of equal flop count from south to
# north, one band a chain. Each chain runs east along the south half of its
# band and back west along the north half, so that both ends lie at the west
# edge where its ports are.
proc order_chains {units count} {
    set entries {}
    set total 0
    foreach unit $units {
        lassign [unit_centre $unit] x y
        lappend entries [list $unit $x $y]
        incr total [llength $unit]
    }
    set entries [lsort -real -index 2 $entries]
    set chains {}
    set taken  0
    for {set band 0} {$band < $count} {incr band} {
        set target [expr {round(double($total) * ($band + 1) / $count)}]
        set members {}
        while {[llength $entries] && ($taken < $target || $band == $count - 1)} {
            set entry   [lindex $entries 0]
            set entries [lrange $entries 1 end]
            lappend members $entry
            incr taken [llength [lindex $entry 0]]
        }
        set half  [expr {[llength $members] / 2}]
        set south [order_half [lrange $members 0 [expr {$half - 1}]] 1]
        set north [order_half [lrange $members $half end] -1]
        set chain [concat $south $north]
        # The last single flop moves to the end, behind any synchronizers
        for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
            if {[llength [lindex $chain $last]] == 1} {
                break
            }
        }
        if {$last < 0} {
            stage_fail scan "band $band holds only synchronizers"
        }
        set chain [concat [lreplace $chain $last $last] [lrange $chain $last $last]]
        lappend chains [concat {*}$chain]
    }
    return $chains
}

set chains [concat [order_chains $domain_units(clk) 7] [order_chains $domain_units(apb_pclk) 1]]
set chain_clocks {clk clk clk clk clk clk clk apb_pclk}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Each chain gets its own buffer at both ports. The buffers are placed at
# the pins and legalized below. The tie cell that held a scan output low in
# the RTL is removed.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set core        [$block getCoreArea]

proc buffer_at_pin {name term} {
    global block core port_buffer dbu
    set box  [$term getBBox]
    set x    [expr {max([$box xMin], [$core xMin])}]
    set y    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    set inst [odb::dbInst_create $block $port_buffer $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set index 0
foreach chain $chains clock $chain_clocks {
    set in_term  [$block findBTerm "scan_in\[$index\]"]
    set out_term [$block findBTerm "scan_out\[$index\]"]
    set in_net   [$in_term getNet]
    set out_net  [$out_term getNet]

    foreach term [$out_net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_tielo" || [llength [[$term getNet] getITerms]] != 1} {
            stage_fail scan "scan_out\[$index\] is driven by [$inst getName], not by its own tie cell"
        }
        odb::dbInst_destroy $inst
    }
    if {[llength [$in_net getITerms]]} {
        stage_fail scan "scan_in\[$index\] already has loads"
    }

    set in_buffer  [buffer_at_pin "scan_in_buffer$index" $in_term]
    set out_buffer [buffer_at_pin "scan_out_buffer$index" $out_term]
    set head       [odb::dbNet_create $block "scan_chain_head$index"]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm X] connect $head

    set previous $head
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm X] connect $out_net
    incr index
}

global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set stitched {}
foreach chain $chains clock $chain_clocks {
    foreach inst $chain {
        if {[lsearch -exact $domain_flops($clock) $inst] < 0} {
            stage_fail scan "[$inst getName] is not clocked by $clock"
        }
        lappend stitched $inst
    }
    if {[regexp {\.stage[0-9]_q} [[lindex $chain end] getName]]} {
        stage_fail scan "a chain ends on the synchronizer stage [[lindex $chain end] getName]"
    }
}
if {[llength [lsort -unique $stitched]] != $scan_flops || [llength $stitched] != $scan_flops} {
    stage_fail scan "[llength $stitched] flops stitched, $scan_flops scan flops in the design"
}
foreach inst [$block getInsts] {
    set term [$inst findITerm SCD]
    if {$term ne "NULL" && [$term getNet] eq "NULL"} {
        stage_fail scan "[$inst getName] has an open scan input"
    }
}

if {[catch {check_placement -verbose} message]} {
    stage_fail scan "check_placement: $message"
}
check_supplies scan
check_constraints scan

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Chain lists for the shift simulation: one line a chain, then its flops
# from scan_in to scan_out, one a line, named as in the Verilog netlist
set file [open $reports/scan_chains.txt w]
set index 0
foreach chain $chains clock $chain_clocks {
    puts $file "chain $index $clock [llength $chain] scan_in\[$index\] scan_out\[$index\]"
    foreach inst $chain {
        puts $file [string map {\\ {}} [$inst getName]]
    }
    incr index
}
close $file

# Length and wire span of every chain
set file [open $reports/scan.txt w]
puts $file [format "%-5s %-8s %6s %12s" chain clock flops span_um]
set index 0
foreach chain $chains clock $chain_clocks {
    set span 0.0
    foreach first [lrange $chain 0 end-1] second [lrange $chain 1 end] {
        lassign [unit_centre [list $first]] x0 y0
        lassign [unit_centre [list $second]] x1 y1
        set span [expr {$span + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    puts $file [format "%-5d %-8s %6d %12.0f" $index $clock [llength $chain] $span]
    incr index
}
puts $file ""
puts $file [format "Setup WNS   %10.3f ns (slow corner)" [expr {1e9 * [sta::worst_slack_scene slow max]}]]
puts $file [format "Hold WNS    %10.3f ns (fast corner)" [expr {1e9 * [sta::worst_slack_scene fast min]}]]
close $file

write_db $build/scan.odb
