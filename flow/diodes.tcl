# ============================================================================
# diodes.tcl : antenna diodes at the edges of the SRAMs
# ============================================================================
#
# The SRAMs' abstracts state their pins' gate area and part of their own
# wire, but not all of the metal and gates inside the macro, so check_antennas
# and repair_antennas can pass a net across an SRAM's edge that breaks the
# antenna rule in the GDS. An SRAM input's own wire alone takes up to about
# 41 % of the ratio limit. Each net across an SRAM's edge is therefore
# protected where its gates are:
#   - an input pin of an SRAM (clock pins included) gets a diode of its own
#     beside the pin, just outside the halo, unless the cell that drives the
#     net stands there already (the tie cell of a tied pin, most often),
#     whose output diffusion protects the pin in the same way;
#   - each standard-cell input that an SRAM output drives gets a diode of its
#     own beside its cell, since the SRAM's driver joins the net only at the
#     pin's layer.
# A diode or driver counts only from the metal that joins it, so it stands
# beside the gate that it protects, where the router joins it on the lowest
# layers. Whether it did is judged on the GDS by scripts/antenna_strict.sh.
#
# macro_diodes_add creates the diodes that are missing and leaves them
# PLACED at their wanted spot for the caller's legaliser; a diode that is
# already on the net near the gate (from an earlier stage or from the
# router's antenna repair) counts. macro_diodes_check fails the stage when a
# gate is left without a diode or driver within reach.

# Reach, in microns of Manhattan distance from the protected gate to the
# centre of its diode or driver: from an SRAM pin, the halo and 60 more; from
# a cell, 45. The first rows in front of the wider SRAMs hold their read
# flops, tie cells and hold cells, and the legaliser can find a free site for
# a diode up to about 55 um away there. A diode that far is still joined by
# the pin's own low-metal branch, which carries a few um^2 of metal against
# the 200 ratio; the strict check on the GDS judges the result.
set ::macro_diode_pin_reach  [expr {$::env(SRAM_HALO) + 60.0}]
set ::macro_diode_cell_reach 45.0

# Each protected gate as a list {kind iterm net x y reach}, with the point
# that its diode should be near, in database units
proc macro_diode_gates {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set gates {}
    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock]} {
            continue
        }
        foreach term [$sram getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$term getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$term isInputSignal]} {
                lassign [$term getAvgXY] found x y
                if {!$found} {
                    stage_fail diodes "[$sram getName]/[[$term getMTerm] getName] has no pin shape"
                }
                lappend gates [list pin $term $net $x $y \
                    [expr {round($::macro_diode_pin_reach * $dbu)}]]
            } elseif {[$term isOutputSignal]} {
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {[$load isOutputSignal] || [[$inst getMaster] isBlock] ||
                        [[$inst getMaster] getName] eq $::env(ANTENNA_CELL)} {
                        continue
                    }
                    set box [$inst getBBox]
                    lappend gates [list cell $load $net \
                        [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] \
                        [expr {round($::macro_diode_cell_reach * $dbu)}]]
                }
            }
        }
    }
    return $gates
}

# The diodes on a net as a list of {inst x y}, centres in database units
proc macro_diode_net_diodes {net} {
    set diodes {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] getName] ne $::env(ANTENNA_CELL)} {
            continue
        }
        set box [$inst getBBox]
        lappend diodes [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $diodes
}

# Manhattan distance from a gate's point to the nearest standard cell that
# drives the net, as {distance inst}, or {} for none
proc macro_diode_driver {net x y} {
    set best {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isOutputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) +
                            abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    return $best
}

# Manhattan distance from a gate's point to the nearest of the diodes that
# are not yet claimed by another gate, as {distance inst}, or {} for none
proc macro_diode_nearest {diodes claimed x y} {
    set best {}
    foreach diode $diodes {
        lassign $diode inst dx dy
        if {[dict exists $claimed [$inst getName]]} {
            continue
        }
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    return $best
}

# Creates the missing diodes and returns them. Each gate claims a diode of
# its own, so two gates on one net (two read flops on one SRAM output) get
# two diodes.
proc macro_diodes_add {stage} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
    if {$master eq "NULL"} {
        stage_fail $stage "no master $::env(ANTENNA_CELL)"
    }
    set halo   [expr {round(($::env(SRAM_HALO) + 1.0) * $dbu)}]
    set width  [$master getWidth]
    set height [$master getHeight]
    set claimed [dict create]
    set added {}
    set index 0
    foreach gate [macro_diode_gates] {
        lassign $gate kind term net x y reach
        if {$kind eq "pin"} {
            set driver [macro_diode_driver $net $x $y]
            if {[llength $driver] && [lindex $driver 0] <= $reach} {
                continue
            }
        }
        set near [macro_diode_nearest [macro_diode_net_diodes $net] $claimed $x $y]
        if {[llength $near] && [lindex $near 0] <= $reach} {
            dict set claimed [[lindex $near 1] getName] 1
            continue
        }
        # The wanted spot: below or above an SRAM pin on the side that it
        # faces, out of the halo; at a cell, on the cell itself
        if {$kind eq "pin"} {
            set box [[$term getInst] getBBox]
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - $halo - $height}]
            } else {
                set y [expr {[$box yMax] + $halo}]
            }
        } else {
            set y [expr {$y - $height / 2}]
        }
        set x [expr {$x - $width / 2}]
        while {[$block findInst macro_diode_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master macro_diode_$index]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        dict set claimed [$diode getName] 1
        lappend added $diode
    }
    return $added
}

# Legalises new diodes with every other placed cell held in place
proc macro_diodes_legalise {diodes} {
    set new [dict create]
    foreach diode $diodes {
        dict set new [$diode getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Every protected gate with a diode of its own, or at an SRAM pin its driver,
# within reach. Writes one line per gate to reports/<stage>_macro_diodes.txt
# and returns {gates diodes drivers farthest_um}; a gate without either fails
# the stage.
proc macro_diodes_check {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set claimed [dict create]
    set missing {}
    set drivers 0
    set farthest 0
    set file [open $::reports/${stage}_macro_diodes.txt w]
    puts $file [format "%-5s %-60s %-10s %s" kind gate distance protection]
    set gates [macro_diode_gates]
    foreach gate $gates {
        lassign $gate kind term net x y reach
        set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
        if {$kind eq "pin"} {
            set driver [macro_diode_driver $net $x $y]
            if {[llength $driver] && [lindex $driver 0] <= $reach} {
                set distance [expr {[lindex $driver 0] / double($dbu)}]
                set farthest [expr {max($farthest, $distance)}]
                puts $file [format "%-5s %-60s %-10.2f driver %s" $kind $name $distance \
                    [[lindex $driver 1] getName]]
                incr drivers
                continue
            }
        }
        set near [macro_diode_nearest [macro_diode_net_diodes $net] $claimed $x $y]
        if {![llength $near] || [lindex $near 0] > $reach} {
            set nearest [expr {[llength $near] ? [format "%.2f um" [expr {[lindex $near 0] / double($dbu)}]] : "none"}]
            puts $file [format "%-5s %-60s %-10s MISSING, nearest free diode on the net: %s" $kind $name - $nearest]
            lappend missing $name
            continue
        }
        lassign $near distance diode
        dict set claimed [$diode getName] 1
        set distance [expr {$distance / double($dbu)}]
        set farthest [expr {max($farthest, $distance)}]
        puts $file [format "%-5s %-60s %-10.2f diode %s" $kind $name $distance [$diode getName]]
    }
    close $file
    if {![llength $gates]} {
        stage_fail $stage "no net crosses an SRAM's edge"
    }
    if {[llength $missing]} {
        stage_fail $stage "[llength $missing] gates at the SRAMs' edges have no diode within reach, first [lindex $missing 0]"
    }
    return [list [llength $gates] [dict size $claimed] $drivers $farthest]
}
