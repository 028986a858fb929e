# ============================================================================
# antenna_margin.tcl : diodes for gates near the antenna bound
# ============================================================================

# The router's antenna check measures the wires by the abstracts' model,
# which can read a little under the ratio that the GDS gives, and the kit
# states only a cumulative bound for the metals, to which repair_antennas'
# ratio margin does not apply. This reads check_antennas' verbose report and
# returns each gate pin whose cumulative area ratio on some layer reaches
# FRACTION of the bound that the report gives it, as a list of
# {iterm ratio bound layer}, worst layer of each pin. An unreadable report
# fails the stage.
proc antenna_near_limit {stage file fraction} {
    set block [ord::get_db_block]
    set input [open $file]
    set found [dict create]
    set pin ""
    set layer ""
    set ratio ""
    set pins 0
    while {[gets $input line] >= 0} {
        set line [string trim $line]
        if {[string match "Pin:*" $line]} {
            set pin [lindex [regexp -inline {^Pin:\s+(\S+)} $line] 1]
            incr pins
        } elseif {[string match "Layer:*" $line]} {
            set layer [lindex $line 1]
        } elseif {[regexp {^Cumulative area ratio:\s+([0-9.]+)$} $line -> value]} {
            set ratio $value
            continue
        } elseif {$ratio ne "" && [regexp {^Required ratio:\s+([0-9.]+) \(Cumulative area\)$} $line -> bound]} {
            if {$bound > 0 && $ratio >= $fraction * $bound} {
                if {![dict exists $found $pin] || $ratio / $bound > [lindex [dict get $found $pin] 0]} {
                    dict set found $pin [list [expr {$ratio / $bound}] $ratio $bound $layer]
                }
            }
        }
        set ratio ""
    }
    close $input
    if {!$pins} {
        stage_fail $stage "no pin in the antenna report $file"
    }
    set result {}
    dict for {pin entry} $found {
        set cut [string last / $pin]
        set inst_name [string range $pin 0 [expr {$cut - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            stage_fail $stage "antenna report names $pin, which is not a cell pin"
        }
        set term [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            stage_fail $stage "antenna report names $pin, which is not a connected pin"
        }
        lassign $entry share value bound layer
        lappend result [list $term $value $bound $layer]
    }
    return $result
}

# A diode beside the cell of each pin, on the pin's net, left PLACED at the
# cell for the caller's legaliser
proc diodes_beside_terms {stage terms} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
    if {$master eq "NULL"} {
        stage_fail $stage "no master $::env(ANTENNA_CELL)"
    }
    set added {}
    set index 0
    foreach term $terms {
        set box [[$term getInst] getBBox]
        while {[$block findInst margin_diode_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master margin_diode_$index]
        $diode setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] \
            [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$term getNet]
        lappend added $diode
    }
    return $added
}
