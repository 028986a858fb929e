# ============================================================================
# floorplan.tcl : outline, SRAM rows, pins and scan flops
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEF) {
    read_lef $lef
}
read_verilog $build/synth.v
link_design $::env(DESIGN)
read_flow_sdc floorplan
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesis buffers come out; placement repair buffers what the layout needs
remove_buffers

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Flops become their scan twins here, ahead of the power grid, because
# scan_replace fails on a database that has one. Scan enables join scan_en
# now; the scan inputs stay open until the chains are stitched.
scan_replace

set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL"} {
        continue
    }
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        if {[$enable getNet] ne $scan_enable} {
            stage_fail floorplan "clock gate [$inst getName] has its test enable off scan_en"
        }
    } else {
        $enable connect $scan_enable
        incr scan_flops
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Utilization is cell area over the core less the SRAMs, at a fixed 4:1
set row_height  3.78
set site_width  0.48
set aspect      $::env(CORE_ASPECT)
set core_area   [expr {$cell_area / $::env(CORE_UTILIZATION) + $sram_area}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width  [expr {ceil($aspect * $core_height / $site_width) * $site_width}]
lassign $::env(DIE_MARGIN) margin_x margin_y
set core_x0     $margin_x
set core_y0     $margin_y
set core_x1     [expr {$margin_x + $core_width}]
set core_y1     [expr {$margin_y + $core_height}]
set die_x1      [expr {$core_x1 + $margin_x}]
set die_y1      [expr {$core_y1 + $margin_y}]

set utilization [expr {$cell_area / ($core_width * $core_height - $sram_area)}]
puts [format "Cell area        %10.0f um2 (scan flops: %d)" $cell_area $scan_flops]
puts [format "SRAM area        %10.0f um2" $sram_area]
puts [format "Core             %10.2f x %.2f um, utilization %.1f %%" \
    $core_width $core_height [expr {100 * $utilization}]]
puts [format "Die              %10.2f x %.2f um" $die_x1 $die_y1]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------

# Each unit faces its memories across the logic band, in data-flow order from
# west to east. The north row has its pins facing south (R0) and the south
# row is mirrored to face north (MX). The south row starts east of the APB
# pin zone and leaves the candidate pin zone free at its east end.
set north_row {
    LB0     RM_IHPSG13_1P_256x64_c2_bm_bist  *u_lb0?u_macro
    TENSOR  RM_IHPSG13_1P_256x64_c2_bm_bist  *u_tensor?u_macro
    REGION  RM_IHPSG13_1P_256x64_c2_bm_bist  *u_region_ram?u_macro
}
set south_row {
    LB1     RM_IHPSG13_1P_256x64_c2_bm_bist  *u_lb1?u_macro
    HIST    RM_IHPSG13_1P_256x32_c2_bm_bist  *u_hist?u_macro
    PARENT  RM_IHPSG13_1P_256x16_c2_bm_bist  *u_parent_ram?u_macro
    LABEL   RM_IHPSG13_1P_256x16_c2_bm_bist  *u_label_ram?u_macro
}

# The one instance of a master whose name matches a pattern
proc find_sram {label master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    set names [lmap inst $found {$inst getName}]
    puts [format "%-7s %-32s %-24s %s" $label $master $pattern $names]
    if {[llength $found] != 1} {
        stage_fail floorplan "$label: [llength $found] instances of $master match $pattern, one expected"
    }
    return [lindex $found 0]
}

proc snap {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Places a row from the west, returns the east end of its last macro
proc place_row {row x y orientation} {
    global dbu core_x1
    foreach {label master pattern} $row {
        set inst   [find_sram $label $master $pattern]
        set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set x      [snap $x 0.48]
        if {$x + $width > $core_x1 + 1e-6} {
            stage_fail floorplan "$label does not fit in the core: [format %.2f [expr {$x + $width}]] > $core_x1"
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set ::sram($label) $inst
        set x [expr {$x + $width + $::env(SRAM_GAP)}]
    }
    return [expr {$x - $::env(SRAM_GAP)}]
}

set sram_height 118.78
set north_y     [expr {$core_y0 + floor(($core_height - $sram_height) / $row_height) * $row_height}]
set apb_zone_x1 [expr {$core_x0 + $::env(APB_ZONE_WIDTH)}]

puts [format "%-7s %-32s %-24s %s" row master pattern instance]
set north_x1 [place_row $north_row $core_x0 $north_y R0]
set south_x1 [place_row $south_row $apb_zone_x1 $core_y0 MX]

# Keep-outs: no rows in the gaps between macros or within a halo around them.
# A row piece narrower than the TopMetal1 strap pitch might miss a strap of
# one net, so none is kept.
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO) \
    -row_min_width $::env(TM1_PITCH)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins sit on tracks at a fixed pitch in a fixed order, so that both
# revisions get the same pinout. South edge pins are on Metal2, west edge pins
# on Metal3, and the north and east edges have none.
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc place_edge_pins {zone edge pins start pitch} {
    set layer [expr {$edge eq "south" ? "Metal2" : "Metal3"}]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($::dbu)}]
    set position $start
    foreach pin $pins {
        if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} {
            stage_fail floorplan "pin $pin is not a port of the design"
        }
        if {$edge eq "south"} {
            place_pin -pin_name $pin -layer $layer -location [list $position 0] \
                -pin_size [list $width 1.0] -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer $layer -location [list 0 $position] \
                -pin_size [list 1.0 $width] -force_to_die_boundary
        }
        set position [expr {$position + $pitch}]
    }
    lappend ::pin_zones [format "%-10s %-5s %3d pins %9.2f to %9.2f um" $zone $edge [llength $pins] \
        $start [expr {$position - $pitch}]]
}

# Centres a group of pins on a span of an edge, on the edge's track grid
proc centred {count pitch low high grid} {
    set length [expr {($count - 1) * $pitch}]
    if {$length > $high - $low} {
        stage_fail floorplan "$count pins at $pitch um need $length um, the zone has [expr {$high - $low}]"
    }
    return [snap [expr {($low + $high - $length) / 2.0}] $grid]
}

# APB zone: south edge, west of the south SRAM row
set apb_pins [concat apb_pclk apb_presetn [bus apb_paddr 12] apb_psel apb_penable apb_pwrite \
    [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr]
set pitch $::env(SOUTH_PIN_PITCH)
set low   [expr {$core_x0 + $pitch}]
set high  [expr {$apb_zone_x1 - $::env(SRAM_HALO)}]
place_edge_pins APB south $apb_pins [centred [llength $apb_pins] $pitch $low $high 0.48] $pitch

# Candidate zone: south edge, east of the south SRAM row
set cand_pins [concat irq_frame_done m_axis_cand_tready m_axis_cand_tvalid m_axis_cand_tlast \
    [bus m_axis_cand_tdata 64]]
set low  [expr {$south_x1 + $::env(SRAM_HALO)}]
set high [expr {$core_x1 - $pitch}]
place_edge_pins candidate south $cand_pins [centred [llength $cand_pins] $pitch $low $high 0.48] $pitch

# West edge, within the logic band: test, reset and clock, pixel input
set west_pins [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8] rst_n clk \
    s_axis_pix_tvalid s_axis_pix_tuser s_axis_pix_tlast s_axis_pix_tready [bus s_axis_pix_tdata 16]]
set pitch $::env(WEST_PIN_PITCH)
set low   [expr {$core_y0 + $sram_height + $::env(SRAM_HALO)}]
set high  [expr {$north_y - $::env(SRAM_HALO)}]
place_edge_pins west west $west_pins [centred [llength $west_pins] $pitch $low $high 0.42] $pitch

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        stage_fail floorplan "port [$term getName] has no pin"
    }
}
check_macros floorplan
check_constraints floorplan

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $reports/floorplan.txt w]
puts $report [format "Cell area   %10.0f um2, %d scan flops" $cell_area $scan_flops]
puts $report [format "SRAM area   %10.0f um2" $sram_area]
puts $report [format "Core        %10.2f x %.2f um at (%.2f %.2f)" $core_width $core_height $core_x0 $core_y0]
puts $report [format "Die         %10.2f x %.2f um" $die_x1 $die_y1]
puts $report [format "Utilization %10.1f %%" [expr {100 * $utilization}]]
puts $report ""
puts $report [format "%-7s %-40s %-32s %10s %10s %s" sram instance master x y orientation]
foreach label {LB0 TENSOR REGION LB1 HIST PARENT LABEL} {
    set inst $sram($label)
    lassign [$inst getLocation] x y
    puts $report [format "%-7s %-40s %-32s %10.2f %10.2f %s" $label [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
puts $report ""
puts $report [join $pin_zones "\n"]
close $report

save_image -resolution [expr {$die_x1 / 2000}] $reports/floorplan.png

write_db $build/floorplan.odb
