# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed design
# ============================================================================

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

set freeze_utilization  51.0
set freeze_tolerance    1.0
set placed_bound        61.5
set aspect_target       4.0
set aspect_tolerance    0.01
set halo_target         10.0
set gap_target          10.0
set signal_layers       {Metal1 Metal5}
set chain_count         8
set chain_clocks        {clk 7 apb_pclk 1}

# Label, row, orientation, master and instance pattern, west to east
set srams {
    LB0     north  R0  RM_IHPSG13_1P_256x64_c2_bm_bist  *u_lb0?u_macro
    TENSOR  north  R0  RM_IHPSG13_1P_256x64_c2_bm_bist  *u_tensor?u_macro
    REGION  north  R0  RM_IHPSG13_1P_256x64_c2_bm_bist  *u_region_ram?u_macro
    LB1     south  MX  RM_IHPSG13_1P_256x64_c2_bm_bist  *u_lb1?u_macro
    HIST    south  MX  RM_IHPSG13_1P_256x32_c2_bm_bist  *u_hist?u_macro
    PARENT  south  MX  RM_IHPSG13_1P_256x16_c2_bm_bist  *u_parent_ram?u_macro
    LABEL   south  MX  RM_IHPSG13_1P_256x16_c2_bm_bist  *u_label_ram?u_macro
}

# Pin zones by port name
set pin_zones {
    west       {s_axis_pix_* clk rst_n scan_en test_mode scan_in* scan_out*}
    apb        {apb_*}
    candidate  {m_axis_cand_* irq_frame_done}
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set passed  0
set failed  0
set skipped 0

proc result {ok name detail} {
    if {$ok} {
        incr ::passed
        set word PASS
    } else {
        incr ::failed
        set word FAIL
    }
    puts [format "%-7s %-22s %s" $word $name $detail]
}

proc note {name detail} {
    puts [format "%-7s %-22s %s" NOTE $name $detail]
}

proc skip {name detail} {
    incr ::skipped
    puts [format "%-7s %-22s %s" SKIPPED $name $detail]
}

proc summary {} {
    set line "$::passed passed, $::failed failed"
    if {$::skipped} {
        append line ", $::skipped skipped"
    }
    puts $line
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_text {box} {
    return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
}

# Up to three names of a list, and how many more
proc first_of {names} {
    set text [join [lrange $names 0 2] ", "]
    if {[llength $names] > 3} {
        append text " and [expr {[llength $names] - 3}] more"
    }
    return $text
}

# Standard-cell area over the core less the SRAMs, in percent. Fill and decap
# cells are not standard-cell area.
proc utilization_macros {block} {
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + [$master getWidth] * double([$master getHeight])}]
        }
    }
    return $macros
}

proc utilization {block} {
    set cells  0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            continue
        }
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $cells / ([$core dx] * double([$core dy]) - $macros)}]
}

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc cell_kind {master} {
    set name [$master getName]
    if {[info exists ::kind($name)]} {
        return $::kind($name)
    }
    set pins [lmap term [$master getMTerms] {$term getName}]
    set library_cell [get_lib_cells -quiet */$name]
    if {[$master isBlock]} {
        set kind macro
    } elseif {"GCLK" in $pins} {
        set kind clock_gate
    } elseif {[$master isSequential] && "CLK" in $pins && "SCD" in $pins && "SCE" in $pins} {
        set kind scan_flop
    } elseif {[$master isSequential] && "CLK" in $pins} {
        set kind flop
    } elseif {[$master isSequential]} {
        set kind latch
    } elseif {[llength $library_cell] && [get_property $library_cell is_buffer]} {
        set kind buffer
    } elseif {[llength $library_cell] && [get_property $library_cell is_inverter]} {
        set kind inverter
    } else {
        set kind logic
    }
    set ::kind($name) $kind
    return $kind
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc input_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return $term
        }
    }
    return NULL
}

# The port or instance pin that drives a pin through buffers, inverters and
# clock gates, with a leading ~ for an odd number of inversions
proc source_of {term} {
    set net    [$term getNet]
    set invert 0
    while {1} {
        if {$net eq "NULL"} {
            return open
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [expr {$invert ? "~" : ""}][$port getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return undriven
        }
        set inst [$driver getInst]
        switch [cell_kind [$inst getMaster]] {
            buffer     { set net [[input_of $inst] getNet] }
            inverter   { set net [[input_of $inst] getNet]; set invert [expr {!$invert}] }
            clock_gate { set net [[$inst findITerm CLK] getNet] }
            default    { return "[$inst getName]/[[$driver getMTerm] getName]" }
        }
    }
}

# Scan inputs and scan_out ports that a net reaches through buffers
proc chain_loads {net} {
    set found {}
    set nets  [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$port getName]]} {
                lappend found $port
            }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set kind [cell_kind [$inst getMaster]]
            if {$kind eq "buffer"} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {$kind eq "scan_flop" && [[$term getMTerm] getName] eq "SCD"} {
                lappend found $term
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

proc check_all {} {
    global srams pin_zones dbu

    cd $::root

    # Layer ranges of set_routing_layers in the flow scripts, either written
    # out or named by a setting
    set layer_ranges {}
    set names {DESIGN CORE_UTILIZATION CORE_ASPECT SRAM_HALO SRAM_GAP CELL_LIB_SLOW}
    foreach script [lsort [glob flow/*.tcl]] {
        set file [open $script]
        set lines [split [read $file] "\n"]
        close $file
        foreach line $lines {
            if {![regexp {^\s*set_routing_layers\s} $line]} {
                continue
            }
            set options [regexp -all -inline -- {-(signal|clock)\s+(\S+)} $line]
            if {![llength $options]} {
                error "$script: '[string trim $line]' is not read"
            }
            foreach {-> kind range} $options {
                if {[regexp {^\$(?:::)?env\((\w+)\)$} $range -> name]} {
                    lappend names $name
                    set range "\$$name"
                } elseif {![regexp {^\w+-\w+$} $range]} {
                    error "$script: layer range '$range' is not read"
                }
                lappend layer_ranges "[file tail $script] $kind" $range
            }
        }
    }
    if {![llength $layer_ranges]} {
        error "no set_routing_layers in flow/*.tcl"
    }

    # Flow settings, as make reads them
    set names [lsort -unique $names]
    set probe "values:\n"
    foreach name $names {
        append probe "\t@echo '$name=\$($name)'\n"
    }
    set text [exec make --no-print-directory -s -f flow/settings.mk -f - values << $probe]
    foreach name $names {
        if {![regexp -line "^$name=(\\S.*)\$" $text -> value]} {
            error "setting $name is not read from flow/settings.mk"
        }
        set setting($name) [string trim $value]
    }
    foreach name {CORE_UTILIZATION CORE_ASPECT SRAM_HALO SRAM_GAP} {
        if {![string is double -strict $setting($name)]} {
            error "setting $name = '$setting($name)' is not a number"
        }
    }

    # Databases: the newest stage database unless one is named
    set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$setting(DESIGN)"}]
    if {[info exists ::env(DATABASE)]} {
        set database $::env(DATABASE)
    } else {
        set database ""
        foreach stage {place scan cts grt final} {
            set file $build/$stage.odb
            if {[file isfile $file] && ($database eq "" || [file mtime $file] >= [file mtime $database])} {
                set database $file
            }
        }
        if {$database eq ""} {
            error "no placed database in $build"
        }
    }
    set freeze [expr {[info exists ::env(FREEZE_DATABASE)] ? $::env(FREEZE_DATABASE) : "$build/floorplan.odb"}]
    foreach file [list $database $freeze $setting(CELL_LIB_SLOW)] {
        if {![file isfile $file]} {
            error "missing $file"
        }
    }
    puts "Database $database"
    puts "Freeze   $freeze"
    read_db $database
    read_liberty $setting(CELL_LIB_SLOW)
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set die   [$block getDieArea]
    if {[$core dx] <= 0 || [$core dy] <= 0} {
        error "the database has no core area"
    }

    # ------------------------------------------------------------------------
    # Flow settings
    # ------------------------------------------------------------------------

    result [expr {abs($setting(CORE_UTILIZATION) * 100 - $::freeze_utilization) < 1e-6}] \
        setting_utilization "CORE_UTILIZATION $setting(CORE_UTILIZATION), target $::freeze_utilization %"
    result [expr {abs($setting(CORE_ASPECT) - $::aspect_target) < 1e-6}] \
        setting_aspect "CORE_ASPECT $setting(CORE_ASPECT), target $::aspect_target"
    result [expr {$setting(SRAM_HALO) >= $::halo_target}] \
        setting_halo "SRAM_HALO $setting(SRAM_HALO) um, at least $::halo_target um"
    result [expr {$setting(SRAM_GAP) >= $::gap_target}] \
        setting_gap "SRAM_GAP $setting(SRAM_GAP) um, at least $::gap_target um"

    # Routing layers, as the flow sets them and as the database holds them
    lassign $::signal_layers lowest highest
    set low_level  [[$tech findLayer $lowest] getRoutingLevel]
    set high_level [[$tech findLayer $highest] getRoutingLevel]
    set ranges {}
    foreach {text range} $layer_ranges {
        if {[string index $range 0] eq "\$"} {
            set name  [string range $range 1 end]
            set range $setting($name)
            append text " $name"
        }
        if {![regexp {^(\w+)-(\w+)$} $range -> bottom top]} {
            error "$text: layer range '$range' is not read"
        }
        lappend ranges "$text $range" $bottom $top
    }
    set level_min [$block getMinRoutingLayer]
    set level_max [$block getMaxRoutingLayer]
    if {$level_min < 1 || $level_max < 1} {
        error "the database holds no routing layers"
    }
    lappend ranges "database [[$tech findRoutingLayer $level_min] getName]-[[$tech findRoutingLayer $level_max] getName]" \
        [[$tech findRoutingLayer $level_min] getName] [[$tech findRoutingLayer $level_max] getName]
    set outside {}
    foreach {text bottom top} $ranges {
        foreach layer [list $bottom $top] {
            set object [$tech findLayer $layer]
            if {$object eq "NULL"} {
                error "$text: no layer $layer"
            }
            set level [$object getRoutingLevel]
            if {$level < $low_level || $level > $high_level} {
                lappend outside $text
            }
        }
    }
    result [expr {![llength $outside]}] routing_layers \
        "[join [lmap {text bottom top} $ranges {set text}] {, }]; allowed $lowest-$highest[expr {[llength $outside] ? ", outside: [first_of [lsort -unique $outside]]" : ""}]"
    puts [format "%-7s %-22s %s" NOTE routed_wires "the layers of routed wires are left to the sign-off routing check"]

    # ------------------------------------------------------------------------
    # Utilization and outline
    # ------------------------------------------------------------------------

    set freeze_db [odb::dbDatabase_create]
    if {[catch {odb::read_db $freeze_db $freeze} message] || [$freeze_db getChip] eq "NULL"} {
        error "$freeze is not read: $message"
    }
    set freeze_block [[$freeze_db getChip] getBlock]
    set freeze_value [utilization $freeze_block]
    set freeze_same  [expr {[[$freeze_block getCoreArea] dx] == [$core dx] && [[$freeze_block getCoreArea] dy] == [$core dy]}]
    odb::dbDatabase_destroy $freeze_db
    set placed_value [utilization $block]

    result [expr {abs($freeze_value - $::freeze_utilization) <= $::freeze_tolerance}] utilization_freeze \
        [format "%.1f %% for the scan-inserted netlist of the floorplan, target %.0f +/- %.0f %%" \
            $freeze_value $::freeze_utilization $::freeze_tolerance]
    set spare_cells 0
    set spare_area  0.0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
            incr spare_cells
        }
    }
    set core_free [expr {[$core dx] * double([$core dy]) - [utilization_macros $block]}]
    result [expr {$placed_value <= $::placed_bound}] utilization_placed \
        [format "%.1f %% for the placed cells, at most %.1f %%, spare cells %.2f points of it (%d cells, %.0f um2)" \
            $placed_value $::placed_bound [expr {100.0 * $spare_area / $core_free}] $spare_cells \
            [expr {$spare_area / ($dbu * $dbu)}]]
    result $freeze_same core_unchanged "the core of the floorplan database is the core of $database"

    set width  [microns [$core dx]]
    set height [microns [$core dy]]
    set aspect [expr {$width / $height}]
    result [expr {$width > $height && abs($aspect / $::aspect_target - 1) <= $::aspect_tolerance}] outline_aspect \
        [format "core %.2f x %.2f um, %.3f:1 east-west, target %.0f:1 within %.0f %%" \
            $width $height $aspect $::aspect_target [expr {100 * $::aspect_tolerance}]]
    puts [format "%-7s %-22s %s" NOTE die_aspect [format "die %.2f x %.2f um, %.3f:1" \
        [microns [$die dx]] [microns [$die dy]] [expr {double([$die dx]) / [$die dy]}]]]

    # ------------------------------------------------------------------------
    # SRAM rows
    # ------------------------------------------------------------------------

    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set halo  [expr {round($::halo_target * $dbu)}]
    set gap   [expr {round($::gap_target * $dbu)}]
    set west_end(north) ""
    set west_end(south) ""
    foreach {label row orientation master pattern} $srams {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            result 0 sram_$label "[llength $found] instances of $master match $pattern, one expected"
            continue
        }
        set inst [lindex $found 0]
        set box  [$inst getBBox]
        set sram($label) $inst
        set problems {}
        if {[$inst getOrient] ne $orientation} {
            lappend problems "orientation [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "outside the core"
        }
        if {$row eq "south" && [$box yMin] != [$core yMin]} {
            lappend problems "not on the south edge of the core"
        }
        if {$row eq "north" && ([$core yMax] - [$box yMax] >= $row_height || [$box yMax] > [$core yMax])} {
            lappend problems "not within a row of the north edge of the core"
        }
        if {$west_end($row) ne "" && [$box xMin] - $west_end($row) < $gap} {
            lappend problems [format "%.2f um east of the SRAM to its west" [microns [expr {[$box xMin] - $west_end($row)}]]]
        }
        set west_end($row) [$box xMax]
        result [expr {![llength $problems]}] sram_$label \
            "$row row $orientation, [$inst getOrient] at [box_text $box][expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
    }
    if {[array size sram] != [llength $srams] / 5} {
        error "not every SRAM was found"
    }

    # Keep-outs: no standard cell and no row within the halo
    set blocked {}
    foreach label [array names sram] {
        set box [$sram($label) getBBox]
        set keep($label) [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set objects {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            lappend objects "cell [$inst getName]" [$inst getBBox]
        }
    }
    foreach row_object [$block getRows] {
        lappend objects "row [$row_object getName]" [$row_object getBBox]
    }
    foreach {name box} $objects {
        foreach label [array names keep] {
            lassign $keep($label) x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend blocked "$name in $label"
            }
        }
    }
    result [expr {![llength $blocked]}] keep_outs \
        "no standard cell or row within $::halo_target um of an SRAM[expr {[llength $blocked] ? ": [llength $blocked] found, [first_of $blocked]" : ""}]"

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    set south_west [expr {min([[$sram(LB1) getBBox] xMin], [[$sram(HIST) getBBox] xMin], \
        [[$sram(PARENT) getBBox] xMin], [[$sram(LABEL) getBBox] xMin]) - $halo}]
    set south_east [expr {max([[$sram(LB1) getBBox] xMax], [[$sram(HIST) getBBox] xMax], \
        [[$sram(PARENT) getBBox] xMax], [[$sram(LABEL) getBBox] xMax]) + $halo}]
    set band_low   [expr {max([[$sram(LB1) getBBox] yMax], [[$sram(HIST) getBBox] yMax], \
        [[$sram(PARENT) getBBox] yMax], [[$sram(LABEL) getBBox] yMax]) + $halo}]
    set band_high  [expr {min([[$sram(LB0) getBBox] yMin], [[$sram(TENSOR) getBBox] yMin], \
        [[$sram(REGION) getBBox] yMin]) - $halo}]

    foreach zone {west apb candidate} {
        set count($zone) 0
        set wrong($zone) {}
    }
    set north {}
    set east  {}
    set lost  {}
    set signal_ports 0
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        incr signal_ports
        set name [$port getName]
        set zone ""
        foreach {candidate patterns} $pin_zones {
            foreach pattern $patterns {
                if {$zone eq "" && [string match $pattern $name]} {
                    set zone $candidate
                }
            }
        }
        if {$zone eq ""} {
            lappend lost "$name (no zone)"
            continue
        }
        set pins [$port getBPins]
        if {![llength $pins] || [$port getFirstPinPlacementStatus] eq "NONE"} {
            lappend lost "$name (no pin)"
            continue
        }
        incr count($zone)
        foreach pin $pins {
            set box [$pin getBBox]
            set on_west  [expr {[$box xMin] == [$die xMin]}]
            set on_south [expr {[$box yMin] == [$die yMin]}]
            if {[$box yMax] == [$die yMax]} {
                lappend north $name
            }
            if {[$box xMax] == [$die xMax]} {
                lappend east $name
            }
            switch $zone {
                west {
                    set ok [expr {$on_west && [$box yMin] >= $band_low && [$box yMax] <= $band_high}]
                }
                apb {
                    set ok [expr {$on_south && [$box xMax] <= $south_west}]
                }
                candidate {
                    set ok [expr {$on_south && [$box xMin] >= $south_east}]
                }
            }
            if {!$ok} {
                lappend wrong($zone) "$name [box_text $box]"
            }
        }
    }
    result [expr {![llength $lost]}] pins_known \
        "$signal_ports signal ports, each with a pin in a zone[expr {[llength $lost] ? ": [first_of $lost]" : ""}]"
    set limits(west)      [format "west edge, y %.2f to %.2f um (logic band)" [microns $band_low] [microns $band_high]]
    set limits(apb)       [format "south edge, x up to %.2f um (west of the south SRAMs' halo)" [microns $south_west]]
    set limits(candidate) [format "south edge, x from %.2f um (east of the south SRAMs' halo)" [microns $south_east]]
    foreach zone {west apb candidate} {
        result [expr {$count($zone) > 0 && ![llength $wrong($zone)]}] pins_$zone \
            "$count($zone) pins on the $limits($zone)[expr {[llength $wrong($zone)] ? ", outside: [first_of $wrong($zone)]" : ""}]"
    }
    result [expr {![llength $north]}] pins_north \
        "no pin on the north edge[expr {[llength $north] ? ": [first_of $north]" : ""}]"
    result [expr {![llength $east]}] pins_east \
        "no pin on the east edge[expr {[llength $east] ? ": [first_of $east]" : ""}]"

    # ------------------------------------------------------------------------
    # Scan flops
    # ------------------------------------------------------------------------

    set plain    {}
    set scan     {}
    set gates    {}
    set latches  0
    foreach inst [$block getInsts] {
        switch [cell_kind [$inst getMaster]] {
            scan_flop  { lappend scan $inst }
            flop       { lappend plain [$inst getName] }
            clock_gate { lappend gates $inst }
            latch      { incr latches }
        }
    }
    result [expr {[llength $scan] && ![llength $plain]}] scan_flops \
        "[llength $scan] scan flops, [llength $plain] other flops[expr {[llength $plain] ? ": [first_of $plain]" : ""}], $latches latches"

    set enables {}
    foreach inst [concat $scan $gates] {
        set source [source_of [$inst findITerm SCE]]
        if {$source ne "scan_en"} {
            lappend enables "[$inst getName] from $source"
        }
    }
    result [expr {![llength $enables]}] scan_enables \
        "SCE of [llength $scan] flops and [llength $gates] clock gates from scan_en[expr {[llength $enables] ? ", not: [first_of $enables]" : ""}]"

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------

    set stitched 0
    for {set k 0} {$k < $::chain_count} {incr k} {
        foreach name [list "scan_in\[$k\]" "scan_out\[$k\]"] {
            set port [$block findBTerm $name]
            if {$port eq "NULL"} {
                error "no port $name"
            }
            set port_net($name) [$port getNet]
            if {$port_net($name) eq "NULL"} {
                error "port $name has no net"
            }
        }
        if {[llength [[[$block findBTerm "scan_in\[$k\]"] getNet] getITerms]]} {
            set stitched 1
        }
    }
    if {!$stitched} {
        skip scan_chains "chains not stitched yet: no scan_in port drives anything"
        return
    }

    foreach {clock expected} $::chain_clocks {
        set on_clock($clock) 0
        set wanted($clock) $expected
    }
    set on_chain 0
    for {set k 0} {$k < $::chain_count} {incr k} {
        set net     $port_net(scan_in\[$k\])
        set length  0
        set clocks  {}
        set problem ""
        while {1} {
            set loads [chain_loads $net]
            if {[llength $loads] != 1} {
                set problem "[llength $loads] scan loads after $length flops"
                break
            }
            set load [lindex $loads 0]
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] ne "scan_out\[$k\]"} {
                    set problem "ends at [$load getName]"
                }
                break
            }
            set inst [$load getInst]
            if {[info exists seen([$inst getName])]} {
                set problem "[$inst getName] is reached twice"
                break
            }
            set seen([$inst getName]) $k
            incr length
            lappend clocks [source_of [$inst findITerm CLK]]
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                set problem "[$inst getName] has no Q net"
                break
            }
        }
        set clocks [lsort -unique $clocks]
        if {$problem eq "" && [llength $clocks] != 1} {
            set problem "clocks [join $clocks {, }]"
        }
        if {$problem eq "" && ![info exists on_clock($clocks)]} {
            set problem "clock $clocks"
        }
        if {$problem eq ""} {
            incr on_clock($clocks)
            incr on_chain $length
        }
        result [expr {$problem eq ""}] scan_chain_$k \
            "scan_in\[$k\] to scan_out\[$k\], $length flops on [expr {[llength $clocks] ? [join $clocks {, }] : "no clock"}][expr {$problem ne "" ? ": $problem" : ""}]"
    }
    set split {}
    foreach {clock expected} $::chain_clocks {
        lappend split "$on_clock($clock) on $clock"
    }
    set balanced 1
    foreach {clock expected} $::chain_clocks {
        if {$on_clock($clock) != $expected} {
            set balanced 0
        }
    }
    result $balanced chain_clocks "[join $split {, }], target $::chain_clocks"
    result [expr {$on_chain == [llength $scan]}] chain_cover \
        "$on_chain of [llength $scan] scan flops on a chain"
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]

# Any error (a missing file, object or setting) fails the check
if {[catch {check_all} message]} {
    result 0 error $message
}
summary
exit [expr {$failed ? 1 : 0}]
