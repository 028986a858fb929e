# ============================================================================
# check_targets.tcl : outline, utilization and clock figures of the layout
# ============================================================================

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

set freeze_utilization  51.0
set freeze_tolerance    1.0
set aspect_target       4.0
set aspect_tolerance    0.01
set clocks              {clk apb_pclk}
set corners             {slow fast}

# Data ports; clocks, resets and test pins have no port registers
set data_inputs  {s_axis_pix_tdata* s_axis_pix_tvalid s_axis_pix_tuser s_axis_pix_tlast
                  m_axis_cand_tready apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}
set data_outputs {s_axis_pix_tready m_axis_cand_tdata* m_axis_cand_tvalid m_axis_cand_tlast
                  irq_frame_done apb_prdata* apb_pready apb_pslverr}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set passed 0
set failed 0

proc result {ok name detail} {
    if {$ok} {
        incr ::passed
        set word PASS
    } else {
        incr ::failed
        set word FAIL
    }
    puts [format "%-6s %-26s %s" $word $name $detail]
}

proc note {name detail} {
    puts [format "%-6s %-26s %s" NOTE $name $detail]
}

proc figure {name value} {
    puts "FIGURE $name $value"
}

# Standard-cell area over the core less the SRAMs, in percent. Fill and decap
# cells are not standard-cell area.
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

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A clock target of the environment: empty when it is not set, and an error
# when it is set to anything but the expected count of numbers
proc clock_target {name count} {
    if {![info exists ::env($name)]} {
        return {}
    }
    set text $::env($name)
    if {[catch {llength $text} length] || $length != $count} {
        error "$name is \"$text\", not $count numbers in ns"
    }
    foreach value $text {
        if {![string is double -strict $value]} {
            error "$name is \"$text\", not $count numbers in ns"
        }
    }
    if {$count == 2 && [lindex $text 0] > [lindex $text 1]} {
        error "$name is \"$text\", whose low end is above its high end"
    }
    return $text
}

# Short name of an SRAM, from the wrapper that holds its macro
proc sram_tail {cell} {
    set parts [split $cell .]
    if {[lindex $parts end] eq "u_macro" && [llength $parts] > 1} {
        set parts [lrange $parts 0 end-1]
    }
    return [regsub {^u_} [lindex $parts end] ""]
}

# Clock pins of the flops whose D pin an SRAM's read data drive, and the count
# of other loads on those nets
proc capture_pins {sram_cell flop_pins} {
    set pins   {}
    set others 0
    foreach out [get_pins -of_objects $sram_cell] {
        if {![string match A_DOUT* [get_property $out lib_pin_name]]} {
            continue
        }
        set net [get_nets -quiet -of_objects $out]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -of_objects $net] {
            if {[get_property $load direction] ne "input"} {
                continue
            }
            set cell [get_full_name [get_cells -of_objects $load]]
            if {[get_property $load lib_pin_name] eq "D" && [dict exists $flop_pins $cell]} {
                lappend pins [dict get $flop_pins $cell]
            } else {
                incr others
            }
        }
    }
    return [list $pins $others]
}

# Early and late rise arrival of a clock pin at one corner
proc arrival {pin clock corner} {
    utl::redirectStringBegin
    report_arrival -scene $corner -digits 4 $pin
    set text [utl::redirectStringEnd]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no $clock arrival at [get_full_name $pin] ($corner): [string trim $text]"
    }
    return [list $early $late]
}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

# Nets of one clock's tree, from its port through buffers and clock gates
proc clock_nets_of {clock} {
    set nets [list [[ord::get_db_block] findNet $clock]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach term [[lindex $nets $index] getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            set output ""
            if {[string match sg13g2_buf_* $master]} {
                set output [$inst findITerm X]
            } elseif {$master eq "sg13g2_slgcp_1" && [[$term getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $nets
}

proc measure {} {
    global clocks corners
    cd $::root

    # Clock targets, checked only where the environment sets them
    set targets(SRAM_OFFSET_SLOW)    [clock_target SRAM_OFFSET_SLOW 2]
    set targets(SRAM_OFFSET_FAST)    [clock_target SRAM_OFFSET_FAST 2]
    set targets(CLOCK_SPREAD_MAX)    [clock_target CLOCK_SPREAD_MAX 1]
    set targets(CLOCK_INSERTION_MAX) [clock_target CLOCK_INSERTION_MAX 1]
    set targets(SCAN_ENABLE_BOUND)   [clock_target SCAN_ENABLE_BOUND 1]
    set targets(GATE_SLEW_MAX)       [clock_target GATE_SLEW_MAX 1]

    # Flow settings, as make reads them
    set names {DESIGN CELL_LIB_SLOW CELL_LIB_FAST SRAM_LIB_SLOW SRAM_LIB_FAST KIT_RC RCX_RULES}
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
        if {$name ne "DESIGN"} {
            foreach file $setting($name) {
                if {![file isfile $file]} {
                    error "$name: missing $file"
                }
            }
        }
    }

    set build    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$setting(DESIGN)"}]
    set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/final.odb"}]
    set freeze   [expr {[info exists ::env(FREEZE_DATABASE)] ? $::env(FREEZE_DATABASE) : "$build/floorplan.odb"}]
    set out      [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "$build/checks"}]/targets
    set sdc_dir  [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
    if {![file isfile $database]} {
        result 0 database "not run: $database does not exist"
        return
    }
    if {![file isfile $freeze]} {
        error "missing $freeze"
    }
    set sdc $sdc_dir/sifaka_rpe_func.sdc
    if {![file isfile $sdc]} {
        error "missing $sdc"
    }
    file mkdir $out
    puts "Database $database"
    puts "Freeze   $freeze"
    puts "SDC      $sdc"

    # ------------------------------------------------------------------------
    # Design and corners
    # ------------------------------------------------------------------------

    define_corners {*}$corners
    foreach lib [concat $setting(CELL_LIB_SLOW) $setting(SRAM_LIB_SLOW)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $setting(CELL_LIB_FAST) $setting(SRAM_LIB_FAST)] {
        read_liberty -corner fast $lib
    }
    read_db $database
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Functional mode with the clocks propagated through the built tree
    set ::clock_tree_built 1
    utl::redirectStringBegin
    read_sdc $sdc
    set text [utl::redirectStringEnd]
    if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $text line]} {
        error "the functional constraints do not read cleanly: $line"
    }
    set_propagated_clock [all_clocks]

    # Extracted parasitics on a routed database, else estimated from placement
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    # The extractor's own annotation does not hold for both corners of one
    # session, so the SPEF is written and read back for each corner, with the
    # wire capacitance 12 % above nominal at the slow corner and 12 % below
    # it at the fast one
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $setting(RCX_RULES)
        write_spef $out/extracted.spef
        set input [open $out/extracted.spef]
        set text  [read $input]
        close $input
        foreach {corner unit} {slow 1.12 fast 0.88} {
            set scaled $text
            if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $unit PF" scaled]} {
                error "the extracted SPEF has no capacitance unit of 1 PF"
            }
            set output [open $out/extracted_$corner.spef w]
            puts -nonewline $output $scaled
            close $output
            read_spef -corner $corner $out/extracted_$corner.spef
        }
        note parasitics "extracted with [file tail $setting(RCX_RULES)], capacitance x1.12 slow, x0.88 fast"
    } else {
        source $setting(KIT_RC)
        estimate_parasitics -placement
        note parasitics "estimated from placement: $database is not routed"
    }

    # ------------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------------

    set freeze_db [odb::dbDatabase_create]
    if {[catch {odb::read_db $freeze_db $freeze} message] || [$freeze_db getChip] eq "NULL"} {
        error "$freeze is not read: $message"
    }
    set freeze_value [utilization [[$freeze_db getChip] getBlock]]
    odb::dbDatabase_destroy $freeze_db
    set final_value [utilization $block]
    result [expr {abs($freeze_value - $::freeze_utilization) <= $::freeze_tolerance}] utilization_freeze \
        [format "%.1f %% for the scan-inserted netlist of the floorplan, target %.0f +/- %.0f %%" \
            $freeze_value $::freeze_utilization $::freeze_tolerance]
    note utilization_layout [format "%.1f %% for the cells of the layout" $final_value]
    figure utilization_freeze_pct [format %.1f $freeze_value]
    figure utilization_layout_pct [format %.1f $final_value]

    set core   [$block getCoreArea]
    set width  [expr {[$core dx] / double($dbu)}]
    set height [expr {[$core dy] / double($dbu)}]
    set aspect [expr {$width / $height}]
    result [expr {$width > $height && abs($aspect / $::aspect_target - 1) <= $::aspect_tolerance}] outline_aspect \
        [format "core %.2f x %.2f um, %.3f:1 east-west, target %.0f:1 within %.0f %%" \
            $width $height $aspect $::aspect_target [expr {100 * $::aspect_tolerance}]]
    figure outline_aspect [format %.3f $aspect]

    # ------------------------------------------------------------------------
    # Clock arrivals
    # ------------------------------------------------------------------------

    # Port registers: the first registers after the data inputs and the last
    # ones before the data outputs
    set port_insts {}
    foreach pin [get_fanout -from [get_ports $::data_inputs] -endpoints_only -flat] {
        lappend port_insts [get_full_name [get_cells -of_objects $pin]]
    }
    foreach pin [get_fanin -to [get_ports $::data_outputs] -startpoints_only -flat] {
        if {[get_cells -quiet -of_objects $pin] ne ""} {
            lappend port_insts [get_full_name [get_cells -of_objects $pin]]
        }
    }
    set port_insts [lsort -unique $port_insts]

    set list_file [open $out/clock_pins.txt w]
    puts $list_file [format "%-8s %-6s %-10s %-56s %9s %9s" clock corner group pin early_ns late_ns]
    foreach clock $clocks {
        set flops {}
        set srams {}
        set ports {}
        foreach pin [all_registers -clock_pins -clock $clock] {
            set cell [get_cells -of_objects $pin]
            if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
                lappend srams $pin
            } elseif {[get_property $cell ref_name] ne "sg13g2_slgcp_1"} {
                lappend flops $pin
                if {[get_full_name $cell] in $port_insts} {
                    lappend ports $pin
                }
            }
        }
        if {![llength $flops]} {
            error "no registers on $clock"
        }

        # Read-capture flops of each SRAM
        set flop_pins {}
        foreach pin $flops {
            dict set flop_pins [get_full_name [get_cells -of_objects $pin]] $pin
        }
        set captures {}
        set tails    {}
        foreach pin $srams {
            set cell [get_cells -of_objects $pin]
            set tail [sram_tail [get_full_name $cell]]
            if {$tail in $tails} {
                error "two SRAMs share the short name $tail"
            }
            lappend tails $tail
            lassign [capture_pins $cell $flop_pins] pins others
            lappend captures $pins
            if {$others} {
                note "  $tail read data" "$others loads other than the D pin of a $clock flop, not counted"
            }
        }

        # Late arrivals at the slow corner and early ones at the fast corner
        foreach corner $corners {
            set side [expr {$corner eq "slow" ? 1 : 0}]
            foreach group {flops srams ports} {
                set values($group) {}
                foreach pin [set $group] {
                    set pair [arrival $pin $clock $corner]
                    lappend values($group) [lindex $pair $side]
                    if {$group ne "flops"} {
                        puts $list_file [format "%-8s %-6s %-10s %-56s %9.4f %9.4f" $clock $corner \
                            [string range $group 0 end-1] [get_full_name $pin] {*}$pair]
                    }
                }
            }
            set low   [tcl::mathfunc::min {*}$values(flops)]
            set high  [tcl::mathfunc::max {*}$values(flops)]
            set level [mean $values(flops)]
            note "${clock}_$corner" [format "%d flops, arrival %.3f / %.3f / %.3f ns (min / mean / max, %s)" \
                [llength $flops] $low $level $high [expr {$side ? "late" : "early"}]]
            figure clock_latency_${clock}_${corner}_ns [format %.3f $level]
            figure clock_skew_${clock}_${corner}_ns [format %.3f [expr {$high - $low}]]
            set worst 0.0
            foreach pin $srams value $values(srams) {
                set offset [expr {$value - $level}]
                note "  [get_full_name $pin]" [format "%.3f ns, %+.3f ns from the flop mean" $value $offset]
                set worst [expr {abs($offset) > abs($worst) ? $offset : $worst}]
            }
            if {[llength $srams]} {
                figure sram_clock_offset_${clock}_${corner}_ns [format %.3f $worst]
            }

            # Offset of each SRAM ahead of its own capture flops
            set arrival_of {}
            foreach pin $flops value $values(flops) {
                dict set arrival_of $pin $value
            }
            foreach tail $tails value $values(srams) pins $captures {
                if {![llength $pins]} {
                    note "  $tail" "drives no capture flop, so its own offset is not measured"
                    lappend unmeasured($corner) $tail
                    continue
                }
                set own [expr {[mean [lmap pin $pins {dict get $arrival_of $pin}]] - $value}]
                note "  $tail" [format "%+.3f ns ahead of its %d capture flops" $own [llength $pins]]
                figure sram_offset_${tail}_${corner}_ns [format %.3f $own]
                lappend own_offsets($corner) [list $tail $own]
            }
            if {$clock eq "clk" && $corner eq "fast"} {
                set fast_spread    [expr {$high - $low}]
                set fast_insertion $level
            }
            if {$clock eq "clk" && $corner eq "slow"} {
                set clk_spread    [expr {$high - $low}]
                set clk_insertion $level
                set clk_flops     [llength $flops]
            }
            if {[llength $ports]} {
                set port_low  [tcl::mathfunc::min {*}$values(ports)]
                set port_high [tcl::mathfunc::max {*}$values(ports)]
                note "  port registers" [format "%d, arrival %.3f to %.3f ns, mean %+.3f ns from the flop mean" \
                    [llength $ports] $port_low $port_high [expr {[mean $values(ports)] - $level}]]
                figure port_register_spread_${clock}_${corner}_ns [format %.3f [expr {$port_high - $port_low}]]
            }
        }
    }
    close $list_file

    # ------------------------------------------------------------------------
    # Clock targets
    # ------------------------------------------------------------------------

    # SRAM offsets, each macro against its own capture flops
    set sram_count 0
    foreach inst [$block getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            incr sram_count
        }
    }
    foreach corner $corners {
        set window $targets(SRAM_OFFSET_[string toupper $corner])
        if {![llength $window]} {
            continue
        }
        lassign $window low high
        set measured [expr {[info exists own_offsets($corner)] ? $own_offsets($corner) : {}}]
        set goal [format "target %.3f to %.3f ns" $low $high]
        if {!$sram_count || [llength $measured] != $sram_count} {
            set detail "[llength $measured] of $sram_count SRAMs measured"
            if {[info exists unmeasured($corner)]} {
                append detail " ([join $unmeasured($corner) {, }] without capture flops)"
            }
            result 0 sram_offset_$corner "$detail, $goal"
            continue
        }
        set sorted [lsort -real -index 1 $measured]
        set outside {}
        foreach entry $sorted {
            lassign $entry tail own
            if {$own < $low || $own > $high} {
                lappend outside [format "%s %.3f" $tail $own]
            }
        }
        set detail [format "%d SRAMs, own offset %.3f ns (%s) to %.3f ns (%s), %s" $sram_count \
            [lindex $sorted 0 1] [lindex $sorted 0 0] [lindex $sorted end 1] [lindex $sorted end 0] $goal]
        if {[llength $outside]} {
            append detail ", outside: [join $outside {, }]"
        }
        result [expr {![llength $outside]}] sram_offset_$corner $detail
    }

    # Spread and insertion of the core clock
    if {[llength $targets(CLOCK_SPREAD_MAX)]} {
        if {[info exists clk_spread]} {
            result [expr {$clk_spread <= $targets(CLOCK_SPREAD_MAX)}] clock_spread \
                [format "clk %.3f ns max - min over %d flops, late at the slow corner, target at most %.3f ns" \
                    $clk_spread $clk_flops $targets(CLOCK_SPREAD_MAX)]
        } else {
            result 0 clock_spread "clk is not measured at the slow corner"
        }
    }
    if {[llength $targets(CLOCK_INSERTION_MAX)]} {
        if {[info exists clk_insertion]} {
            result [expr {$clk_insertion <= $targets(CLOCK_INSERTION_MAX)}] clock_insertion \
                [format "clk mean %.3f ns over %d flops, late at the slow corner, target at most %.3f ns" \
                    $clk_insertion $clk_flops $targets(CLOCK_INSERTION_MAX)]
        } else {
            result 0 clock_insertion "clk is not measured at the slow corner"
        }
    }

    # Spread and insertion of the core clock at the fast corner, as figures
    if {[info exists fast_spread]} {
        note clock_fast [format "clk spread %.3f ns, mean insertion %.3f ns, early at the fast corner" \
            $fast_spread $fast_insertion]
    }

    # Output slew of every clock gate on clk at the slow corner
    if {[llength $targets(GATE_SLEW_MAX)]} {
        set slews {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
                continue
            }
            set pin [get_pins "[$inst getName]/GCLK"]
            lappend slews [list [$inst getName] [tcl::mathfunc::max \
                [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]]
        }
        if {![llength $slews]} {
            result 0 gate_output_slew "no sg13g2_slgcp_1 in $database"
        } else {
            set slews [lsort -real -index 1 $slews]
            set over  0
            foreach entry $slews {
                if {[lindex $entry 1] > $targets(GATE_SLEW_MAX)} {
                    incr over
                }
            }
            lassign [lindex $slews end] worst_name worst
            figure gate_output_slew_slow_ns [format %.3f $worst]
            result [expr {$over == 0}] gate_output_slew [format \
                "%d clock gates, output slew at the slow corner up to %.3f ns (%s), median %.3f ns, %d over, target at most %.3f ns" \
                [llength $slews] $worst $worst_name [lindex $slews [expr {[llength $slews] / 2}] 1] $over \
                $targets(GATE_SLEW_MAX)]
        }
    }

    # Full-rate buffers of clk: clock buffers whose input toggles at least
    # 90 % as often as the clock port in the sign-off's workload activity
    if {[info exists ::env(FULL_RATE_ACTIVITY)]} {
        set activity_file $::env(FULL_RATE_ACTIVITY)
        if {![file isfile $activity_file]} {
            result 0 full_rate_buffers "missing $activity_file (run the signoff command first)"
        } else {
            set rates [dict create]
            set input [open $activity_file]
            # The file is a table of settings followed by the code that
            # applies them; the table must come first and be read whole
            set rest 0
            while {[gets $input line] >= 0} {
                if {$rest} {
                    incr rest
                } elseif {[regexp {^set "::so::activity\((.*)\)" \{(\S+) \S+\}$} $line -> key rate]} {
                    dict set rates $key $rate
                } elseif {[string match {set "::so::activity(*} $line]} {
                    close $input
                    error "unread activity line in $activity_file: $line"
                } else {
                    incr rest
                }
            }
            close $input
            note activity "[dict size $rates] pins and ports from $activity_file, $rest lines of code after the table"
            if {![dict exists $rates clk]} {
                error "$activity_file has no activity for clk"
            }
            set clock_rate [dict get $rates clk]
            set count 0
            set cells [dict create]
            set switched 0.0
            set unannotated 0
            set scene [sta::find_scene slow]
            set switched [[get_nets clk] capacitance $scene max]
            foreach net [clock_nets_of clk] {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set inst [$driver getInst]
                set cell [[$inst getMaster] getName]
                if {![string match sg13g2_buf_* $cell]} {
                    continue
                }
                set key "[$inst getName].A"
                if {![dict exists $rates $key]} {
                    incr unannotated
                    continue
                }
                if {[dict get $rates $key] < 0.9 * $clock_rate} {
                    continue
                }
                incr count
                dict incr cells $cell
                set switched [expr {$switched + [[get_nets [$net getName]] capacitance $scene max]}]
            }
            if {$unannotated} {
                result 0 full_rate_buffers "$unannotated clock buffers have no activity in $activity_file"
            } else {
                set list [join [lmap {cell number} $cells {string cat "$number $cell"}] ", "]
                figure full_rate_buffers $count
                figure full_rate_switched_pf [format %.2f [expr {$switched * 1e12}]]
                note full_rate_buffers [format "%d on clk (%s), switching %.2f pF with the clock net (slow corner, wire x1.12)" \
                    $count $list [expr {$switched * 1e12}]]
            }
        }
    }

    # The timer's own reports, for comparison
    set reports $out/clock_reports.txt
    file delete $reports
    foreach {check corner} {setup slow hold fast} {
        utl::redirectFileAppendBegin $reports
        report_clock_skew -$check -scenes $corner -digits 3
        utl::redirectFileEnd
    }
    foreach clock $clocks {
        foreach corner $corners {
            utl::redirectFileAppendBegin $reports
            report_clock_latency -clocks $clock -scenes $corner -digits 3
            utl::redirectFileEnd
        }
    }
    note lists "$out/clock_pins.txt, $out/clock_reports.txt"

    # ------------------------------------------------------------------------
    # Scan enable bound
    # ------------------------------------------------------------------------

    if {![llength $targets(SCAN_ENABLE_BOUND)]} {
        return
    }
    set bound $targets(SCAN_ENABLE_BOUND)
    set controls [get_ports -quiet {scan_en test_mode}]
    if {[llength $controls] != 2} {
        result 0 scan_enable_bound "scan_en and test_mode are not both ports of $database"
        return
    }

    # The flow's own timing leaves the test controls free, and the functional
    # constraints then bound them with these commands. They are repeated here
    # with the bound of the environment, after every other measurement, since
    # the case analysis is lifted for good.
    unset_case_analysis $controls
    set_input_delay 0.0 -clock clk $controls
    set_max_delay $bound -ignore_clock_latency -from $controls
    set_false_path -hold -from $controls

    # Endpoints under the bound at the slow corner
    set met     1
    set details {}
    foreach port {scan_en test_mode} {
        set loads   [llength [get_fanout -from [get_ports $port] -endpoints_only -flat]]
        set bounded 0
        set latest  {}
        set worst   {}
        foreach end [find_timing_paths -from [get_ports $port] -path_delay max -scenes slow \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            if {![$end is_path_delay]} {
                continue
            }
            incr bounded
            set arrival [sta::time_sta_ui [$end data_arrival_time]]
            set slack   [sta::time_sta_ui [$end slack]]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {!$bounded} {
            set met 0
            lappend details "$port no endpoint under the bound, $loads in its fanout"
            continue
        }
        if {$bounded != $loads || $worst < 0} {
            set met 0
        }
        set count [expr {$bounded == $loads ? "$bounded" : "$bounded of $loads"}]
        lappend details [format "%s %s endpoints, latest arrival %.3f ns, slack %+.3f ns" $port $count $latest $worst]
        figure scan_enable_slack_${port}_ns [format %.3f $worst]
    }
    lappend details [format "bound %.3f ns" $bound]
    result $met scan_enable_bound [join $details "; "]
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]

# Any error (a missing file, object or setting) fails the check
if {[catch {measure} message]} {
    result 0 error $message
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
