# ============================================================================
# path_classes.tcl : worst slack by path class, for the run records
# ============================================================================

# A class that matches no path fails the run, so that a renamed object is
# not read as a pass.

set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

define_corners slow fast
foreach lib [concat $::env(CELL_LIB_SLOW) $::env(SRAM_LIB_SLOW)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(CELL_LIB_FAST) $::env(SRAM_LIB_FAST)] {
    read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
set ::scan_controls_free 1
read_sdc $sdc_dir/sifaka_rpe_func.sdc

if {[info exists ::env(SPEF_SLOW)] && $::env(SPEF_SLOW) ne ""} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
    set parasitics "extracted"
} else {
    source $::env(KIT_RC)
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set srams     [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set sram_outs [get_pins -of_objects $srams -filter "direction == output"]
set enables   {}
set others    {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {[regexp {^A_(MEN|WEN|REN)$} $name]} {
        lappend enables $pin
    } elseif {![regexp {^A_(CLK|DLY)$} $name]} {
        lappend others $pin
    }
}
set resets    [get_pins -hierarchical */RESET_B]
set scan_ens  [get_pins -hierarchical */SCE]
set flop_data [get_pins -hierarchical */D]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk apb_pclk scan_en test_mode rst_n apb_presetn}} {
        lappend data_inputs $port
    }
}

# Named paths of the design
proc flop_pins {pin args} {
    set pins {}
    foreach pattern $args {
        set found [get_pins -quiet $pattern/$pin]
        if {![llength $found]} {
            error "no $pin pin matches $pattern"
        }
        lappend pins {*}$found
    }
    return $pins
}
set tensor_sums  [flop_pins D u_tile_accum.acc_sxx* u_tile_accum.acc_syy* u_tile_accum.acc_sxy*]
set merged_sums  [flop_pins D u_region_merge.merged_sum*]
set row_end      [flop_pins D u_region_merge.sweep_close*]
set read_pointer [flop_pins CLK u_ranker.read_pointer*]
set candidates   [flop_pins D u_cand_out.m_axis_cand_tdata*]

set classes [list \
    "SRAM read data"         [list -from $sram_outs] \
    "SRAM enables"           [list -to $enables] \
    "SRAM address and data"  [list -to $others] \
    "core reset recovery"    [list -to $resets] \
    "scan_en (flow bound)"   [list -from [get_ports scan_en] -to $scan_ens] \
    "input ports"            [list -from $data_inputs] \
    "output ports"           [list -to [all_outputs]] \
    "flop to flop"           [list -from [all_registers -clock_pins] -to $flop_data] \
    "tile accumulator sums"  [list -to $tensor_sums] \
    "merger sums"            [list -to $merged_sums] \
    "merger row-end close"   [list -to $row_end] \
    "ranker output mux"      [list -from $read_pointer -to $candidates] \
]

proc worst {check corner arguments} {
    set paths [find_timing_paths -path_delay $check -scenes $corner {*}$arguments -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    set path [lindex $paths 0]
    return [list [$path slack] [get_full_name [$path pin]]]
}

puts "Database    $::env(DATABASE)"
puts "Parasitics  $parasitics"
puts [format "%-24s %10s %10s  %s" class setup_ns hold_ns "worst setup endpoint"]
set failed 0
foreach {name arguments} $classes {
    set setup [worst max slow $arguments]
    set hold  [worst min fast $arguments]
    if {$setup eq "" && $hold eq ""} {
        puts [format "%-24s %10s %10s  %s" $name - - "FAIL no path"]
        incr failed
        continue
    }
    set setup_text [expr {$setup eq "" ? "-" : [format %.3f [expr {1e9 * [lindex $setup 0]}]]}]
    set hold_text  [expr {$hold eq "" ? "-" : [format %.3f [expr {1e9 * [lindex $hold 0]}]]}]
    puts [format "%-24s %10s %10s  %s" $name $setup_text $hold_text [lindex $setup 1]]
}
# Every SRAM's read and enable paths, setup at the slow corner
puts ""
puts [format "%-36s %10s %10s %10s %10s" sram read_ns A_MEN_ns A_WEN_ns A_REN_ns]
foreach sram [lsort [lmap cell $srams {get_full_name $cell}]] {
    set row [list $sram]
    set outputs [get_pins -of_objects [get_cells $sram] -filter "direction == output"]
    foreach arguments [list [list -from $outputs] [list -to [get_pins $sram/A_MEN]] \
                            [list -to [get_pins $sram/A_WEN]] [list -to [get_pins $sram/A_REN]]] {
        set setup [worst max slow $arguments]
        if {$setup eq ""} {
            lappend row -
            incr failed
        } else {
            lappend row [format %.3f [expr {1e9 * [lindex $setup 0]}]]
        }
    }
    puts [format "%-36s %10s %10s %10s %10s" {*}$row]
}
exit [expr {$failed ? 1 : 0}]
