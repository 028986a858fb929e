# ============================================================================
# diode_nets.tcl : electrical limits on the nets that carry antenna diodes
# ============================================================================
#
# An antenna diode adds its pin's capacitance and a branch of wire to its
# net. The SRAM-edge diodes (diodes.tcl) and the margin diodes
# (antenna_margin.tcl) are placed after the electrical repair of their stage,
# and the routed repair keeps each cell's footprint, so a weak driver of a
# long net can end over its slew limit at a pin once its diode is in place.
# diode_nets_size therefore sizes the driver of each such net up, in steps of
# its own cell family, until the net's slew and capacitance lie a margin
# below their limits by the parasitics that the caller has loaded;
# diode_nets_check judges every net that carries a diode against the limits
# themselves and fails the stage on any net over one.

# Every net that carries an antenna diode, as a list of dbNet. With a list of
# diodes given, the nets of those diodes only.
proc diode_nets {{diodes {}}} {
    if {![llength $diodes]} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $::env(ANTENNA_CELL)} {
                lappend diodes $inst
            }
        }
    }
    set nets [dict create]
    foreach diode $diodes {
        set net [[$diode findITerm A] getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

# The worst pin of a net against each limit that applies to it, read from
# report_check_types, as a dict from slew, capacitance and fanout to
# {pin value limit}. A kind without a limit on the net is left out; a line
# that is not understood fails the stage.
proc diode_net_limits {stage net} {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
        stage_fail $stage "timing has no net [$net getName]"
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -net $sta_net -verbose -digits 5
    set text [sta::redirect_string_end]
    set result [dict create]
    set kind ""
    set pin ""
    set value ""
    set limit ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match -* $line]} {
            continue
        }
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> found]} {
            set kind $found
            set pin ""
            set value ""
            set limit ""
        } elseif {[regexp {^Pin (\S+)} $line -> found]} {
            set pin $found
        } elseif {$kind ne "" && [regexp "^max $kind\\s+(\\S+)\$" $line -> found]} {
            set limit $found
        } elseif {$kind ne "" && [regexp "^$kind\\s+(\\S+)\$" $line -> found]} {
            set value $found
        } elseif {[regexp {^Slack(\s+\S+)?\s+\((MET|VIOLATED)\)$} $line]} {
            # A fanout over its limit is printed without its slack
            if {$pin eq "" || ![string is double -strict $value] || ![string is double -strict $limit]} {
                stage_fail $stage "unread $kind check of net [$net getName]: $text"
            }
            dict set result $kind [list $pin $value $limit]
            set kind ""
        } else {
            stage_fail $stage "unread line in the limit checks of net [$net getName]: $line"
        }
    }
    if {![dict exists $result slew]} {
        stage_fail $stage "no slew limit on net [$net getName]"
    }
    return $result
}

# The cell that drives a net, or "" for none or for a macro
proc diode_net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set inst [$term getInst]
            if {[[$inst getMaster] isBlock]} {
                return ""
            }
            return $inst
        }
    }
    return ""
}

# The next stronger cell of a master's family (sg13g2_buf_1 to sg13g2_buf_2
# and so on), not barred by DONT_USE_CELLS, or "" for none
proc diode_net_stronger {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> family strength]} {
        return ""
    }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp {^(.*)_([0-9]+)$} $name -> other size] || $other ne $family ||
                $size <= $strength} {
                continue
            }
            set barred 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred && ($best eq "" || $size < [lindex $best 1])} {
                set best [list $name $size]
            }
        }
    }
    return [lindex $best 0]
}

# A net whose diode takes it over its fanout limit hands its diodes, with the
# SRAM pins on the net or else the gate nearest each diode (the one that it
# protects), to a new DIODE_NET_BUFFER placed among them, whose output then
# also protects those gates. Returns the new buffer, or "" where no cell
# drives the net or nothing would be left on it.
proc diode_net_split {stage net} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set diodes {}
    set srams  {}
    set gates  {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[[$inst getMaster] getName] eq $::env(ANTENNA_CELL)} {
            lappend diodes $term
        } elseif {[[$inst getMaster] isBlock]} {
            lappend srams $term
        } else {
            lappend gates $term
        }
    }
    set edge [concat $diodes $srams]
    if {![llength $srams]} {
        foreach diode $diodes {
            lassign [diode_term_xy $diode] x y
            set best {}
            foreach gate $gates {
                lassign [diode_term_xy $gate] gx gy
                set distance [expr {abs($gx - $x) + abs($gy - $y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $gate]
                }
            }
            if {[llength $best] && [lsearch -exact $edge [lindex $best 1]] < 0} {
                lappend edge [lindex $best 1]
            }
        }
    }
    set left [expr {[llength $srams] + [llength $gates] + [llength $diodes] - [llength $edge]}]
    if {![llength $diodes] || !$left || [diode_net_driver $net] eq ""} {
        return ""
    }
    set x 0
    set y 0
    foreach term $edge {
        lassign [diode_term_xy $term] px py
        incr x $px
        incr y $py
    }
    # Made with odb, since insert_buffer stops on the global router's
    # estimate (EST-0104); the caller routes the two nets again
    set master [[ord::get_db] findMaster $::env(DIODE_NET_BUFFER)]
    if {$master eq "NULL"} {
        stage_fail $stage "no master $::env(DIODE_NET_BUFFER)"
    }
    set index 0
    while {[$block findInst diode_buffer_$index] ne "NULL" || [$block findNet diode_net_$index] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $block $master diode_buffer_$index]
    set split  [odb::dbNet_create $block diode_net_$index]
    $split setSigType SIGNAL
    foreach term $edge {
        $term disconnect
        $term connect $split
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split
    $buffer setLocation [expr {$x / [llength $edge] - [$master getWidth] / 2}] \
        [expr {$y / [llength $edge] - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A pin's place in database units: an SRAM pin's shapes, a cell's centre
proc diode_term_xy {term} {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        lassign [$term getAvgXY] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits each net that its diode takes over its fanout limit
# (diode_net_split). Every net is judged before any is changed, since the
# estimate of a changed net stays out of date until the caller routes it
# again. Returns the new buffers; writes one line for each split net to
# reports/<stage>_diode_split.txt.
proc diode_nets_split {stage nets} {
    set over {}
    foreach net $nets {
        set limits [diode_net_limits $stage $net]
        if {[dict exists $limits fanout]} {
            lassign [dict get $limits fanout] pin value limit
            if {$value > $limit} {
                lappend over [list $net $pin $value $limit]
            }
        }
    }
    set buffers {}
    set file [open $::reports/${stage}_diode_split.txt w]
    puts $file "Diode nets over their fanout limit, split by a new $::env(DIODE_NET_BUFFER)"
    puts $file [format "%-40s %-28s %-12s %s" net "driver pin" "fanout" "split"]
    foreach entry $over {
        lassign $entry net pin value limit
        set buffer [diode_net_split $stage $net]
        set split [expr {$buffer eq "" ? "not split: no driver or nothing left" : "by [$buffer getName]"}]
        if {$buffer ne ""} {
            lappend buffers $buffer
        }
        puts $file [format "%-40s %-28s %-12s %s" [$net getName] $pin "$value / $limit" $split]
    }
    close $file
    return $buffers
}

# Sizes the driver of each net up until its slew lies SLEW_MARGIN and its
# capacitance CAP_MARGIN percent below their limits. Returns the resized
# cells; writes one line for each net that needed a change to
# reports/<stage>_diode_sizing.txt.
proc diode_nets_size {stage nets slew_margin cap_margin} {
    set share [dict create slew [expr {1.0 - $slew_margin / 100.0}] \
                           capacitance [expr {1.0 - $cap_margin / 100.0}]]
    set resized [dict create]
    set file [open $::reports/${stage}_diode_sizing.txt w]
    puts $file "Drivers of diode nets sized up to keep slew $slew_margin % and capacitance $cap_margin % under their limits"
    puts $file [format "%-40s %-28s %-40s %-20s %s" net driver "worst pin" "value / limit" "cell"]
    foreach net $nets {
        set limits [diode_net_limits $stage $net]
        set driver [diode_net_driver $net]
        set first ""
        while 1 {
            set over ""
            foreach kind {slew capacitance} {
                if {[dict exists $limits $kind]} {
                    lassign [dict get $limits $kind] pin value limit
                    if {$value > [dict get $share $kind] * $limit} {
                        set over [list $kind $pin $value $limit]
                        break
                    }
                }
            }
            if {$over eq ""} {
                break
            }
            if {$first eq ""} {
                set first $over
            }
            if {$driver eq ""} {
                break
            }
            set master [[$driver getMaster] getName]
            set stronger [diode_net_stronger $master]
            if {$stronger eq ""} {
                break
            }
            replace_cell [sta::find_instance [$driver getName]] $stronger
            dict set resized [$driver getName] $driver
            set limits [diode_net_limits $stage $net]
        }
        if {$first ne ""} {
            lassign $first kind pin value limit
            set cell [expr {$driver eq "" ? "no cell drives it" : [[$driver getMaster] getName]}]
            if {$over ne ""} {
                append cell " (still [lindex $over 0] [format %.4f [lindex $over 2]])"
            }
            puts $file [format "%-40s %-28s %-40s %-20s %s" [$net getName] \
                [expr {$driver eq "" ? "-" : [$driver getName]}] $pin \
                [format "%s %.4f / %.4f" $kind $value $limit] $cell]
        }
    }
    close $file
    return [dict values $resized]
}

# Every net that carries a diode, judged against its limits: one line for
# each net to reports/<stage>_diode_nets.txt; a net over any limit fails the
# stage. Returns {nets worst_slew_share worst_capacitance_share}.
proc diode_nets_check {stage} {
    set nets [diode_nets]
    if {![llength $nets]} {
        stage_fail $stage "no net carries an antenna diode"
    }
    set over {}
    set worst [dict create slew 0.0 capacitance 0.0]
    set file [open $::reports/${stage}_diode_nets.txt w]
    puts $file [format "%-40s %-12s %-40s %10s %10s" net kind "worst pin" value limit]
    foreach net $nets {
        dict for {kind entry} [diode_net_limits $stage $net] {
            lassign $entry pin value limit
            set mark ""
            if {$value > $limit} {
                set mark " OVER"
                lappend over "[$net getName] $kind $value > $limit at $pin"
            }
            if {$kind ne "fanout" && $limit > 0} {
                dict set worst $kind [expr {max([dict get $worst $kind], $value / $limit)}]
            }
            puts $file [format "%-40s %-12s %-40s %10s %10s%s" [$net getName] $kind $pin $value $limit $mark]
        }
    }
    close $file
    if {[llength $over]} {
        stage_fail $stage "[llength $over] diode nets over a limit, first [lindex $over 0]"
    }
    return [list [llength $nets] [dict get $worst slew] [dict get $worst capacitance]]
}
