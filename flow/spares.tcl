# ============================================================================
# spares.tcl : spare cell clusters after global placement
# ============================================================================

# Sourced by place.tcl between global placement and repair. Expects $block
# and $dbu.

set spare_gates {
    inv    sg13g2_inv_2    {A}
    buf    sg13g2_buf_2    {A}
    nand2  sg13g2_nand2_1  {A B}
    nor2   sg13g2_nor2_1   {A B}
    and2   sg13g2_and2_1   {A B}
    or2    sg13g2_or2_1    {A B}
    xor2   sg13g2_xor2_1   {A B}
    xnor2  sg13g2_xnor2_1  {A B}
    a21oi  sg13g2_a21oi_1  {A1 A2 B1}
    o21ai  sg13g2_o21ai_1  {A1 A2 B1}
    mux2   sg13g2_mux2_1   {A0 A1 S}
}
set spare_flop   sg13g2_sdfrbpq_1
set spare_diode  sg13g2_antennanp
set tie_fanout   8
set band_columns 8
set band_rows    2
set unit_prefixes {u_region_merge u_tile_class u_apb_regs}

# ----------------------------------------------------------------------------
# Logic band
# ----------------------------------------------------------------------------

# The band runs between the SRAM rows, each SRAM counted with its halo
set core      [$block getCoreArea]
set halo      [expr {round($::env(SRAM_HALO) * $dbu)}]
set core_mid  [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low  [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $core_mid} {
        set band_low [expr {max($band_low, [$box yMax] + $halo)}]
    } else {
        set band_high [expr {min($band_high, [$box yMin] - $halo)}]
    }
}
if {$band_high - $band_low < 100 * $dbu} {
    stage_fail place "spares: no logic band found between the SRAM rows"
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

# A regular grid over the band, then four more sites over each unit where
# late changes are most likely, at the quartiles of its placed cells
set sites {}
for {set row 0} {$row < $band_rows} {incr row} {
    for {set column 0} {$column < $band_columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / double($band_columns))}]
        set y [expr {$band_low + round(($row + 0.5) * ($band_high - $band_low) / double($band_rows))}]
        lappend sites [list $x $y clk band]
    }
}

proc quartiles {values} {
    set sorted [lsort -integer $values]
    set count  [llength $sorted]
    return [list [lindex $sorted [expr {$count / 4}]] [lindex $sorted [expr {3 * $count / 4}]]]
}

foreach prefix $unit_prefixes {
    set xs {}
    set ys {}
    set domain clk
    foreach inst [$block getInsts] {
        if {[string first "$prefix." [$inst getName]] != 0} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 100} {
        stage_fail place "spares: unit $prefix has [llength $xs] cells"
    }
    if {$prefix eq "u_apb_regs"} {
        set domain apb_pclk
    }
    foreach x [quartiles $xs] {
        foreach y [quartiles $ys] {
            lappend sites [list $x $y $domain $prefix]
        }
    }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

proc spare_inst {master name x y} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        stage_fail place "spares: no cell $master in the libraries"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc spare_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

set row_height   [expr {round(3.78 * $dbu)}]
set row_length   [expr {round(36.0 * $dbu)}]
set scan_enable  [$block findNet scan_en]
set cluster      0
set spare_count  0
set spare_area   0.0
set report_lines {}
foreach site $sites {
    lassign $site site_x site_y domain place_name
    set name [format spare_%02d $cluster]
    set clock [$block findNet $domain]
    if {$clock eq "NULL" || $scan_enable eq "NULL"} {
        stage_fail place "spares: no net $domain or scan_en"
    }

    # Cells side by side in two rows from the site
    set members {}
    foreach {kind master pins} $spare_gates {
        lappend members [list $kind $master $pins]
    }
    lappend members [list flop $spare_flop {}] [list diode $spare_diode {}]
    set x $site_x
    set y $site_y
    set insts {}
    foreach member $members {
        lassign $member kind master pins
        set inst [spare_inst $master ${name}_$kind $x $y]
        dict set insts $kind $inst
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        if {$x - $site_x > $row_length} {
            set x $site_x
            set y [expr {$y + $row_height}]
        }
    }

    # Gate inputs and the flop's data input share tie cells of at most
    # $tie_fanout loads each, and the flop's reset gets a tie-high
    set tied {}
    foreach {kind master pins} $spare_gates {
        foreach pin $pins {
            lappend tied [[dict get $insts $kind] findITerm $pin]
        }
    }
    lappend tied [[dict get $insts flop] findITerm D]
    set ties {}
    for {set first 0} {$first < [llength $tied]} {incr first $tie_fanout} {
        set index [llength $ties]
        set tie [spare_inst sg13g2_tielo ${name}_tie_low$index $x $y]
        set x [expr {$x + [[$tie getMaster] getWidth]}]
        set net [spare_net ${name}_low$index]
        [$tie findITerm L_LO] connect $net
        foreach term [lrange $tied $first [expr {$first + $tie_fanout - 1}]] {
            $term connect $net
        }
        lappend ties $tie
    }
    set tie_high [spare_inst sg13g2_tiehi ${name}_tie_high $x $y]
    set net [spare_net ${name}_high]
    [$tie_high findITerm L_HI] connect $net
    lappend ties $tie_high

    # The flop is an ordinary scan flop of its domain. The scan stage gives
    # it its chain neighbours.
    set flop [dict get $insts flop]
    [$flop findITerm RESET_B] connect $net
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm Q] connect [spare_net ${name}_q]

    # Repair and buffer removal leave the gates, ties and diode alone. The
    # flop stays free, because the tree builder stops on a fixed clock sink.
    # Supplies are joined first, since global_connect skips untouchable cells.
    global_connect
    foreach inst [concat [dict values $insts] $ties] {
        if {$inst ne $flop} {
            $inst setDoNotTouch 1
        }
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr spare_count
    }
    foreach inst $ties {
        foreach pin {L_LO L_HI} {
            set term [$inst findITerm $pin]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                [$term getNet] setDoNotTouch 1
            }
        }
    }
    lappend report_lines [format "%-10s %-14s %-8s %9.1f %9.1f" $name $place_name $domain \
        [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}]]
    incr cluster
}

set report [open $reports/spares.txt w]
puts $report [format "Clusters    %10d" $cluster]
puts $report [format "Cells       %10d" $spare_count]
puts $report [format "Gates       %10d" [expr {$cluster * [llength $spare_gates] / 3}]]
puts $report [format "Flops       %10d" $cluster]
puts $report [format "Area        %10.1f um2" $spare_area]
puts $report ""
puts $report [format "%-10s %-14s %-8s %9s %9s" cluster over clock x_um y_um]
puts $report [join $report_lines "\n"]
close $report
