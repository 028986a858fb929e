# ============================================================================
# eco_start.tcl : revision B netlist in revision A's floorplan and grid
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

# ----------------------------------------------------------------------------
# Floorplan of revision A
# ----------------------------------------------------------------------------

# Revision A's grid database, stripped to its outline, rows, tracks, pins,
# SRAMs and supply wiring, is written as a floorplan DEF. The SRAMs keep their
# instance names in both revisions, so the DEF places them in revision B too.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set start [[$start_db getChip] getBlock]

foreach inst [$start getInsts] {
    if {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $iterm disconnect
        }
    }
}
foreach net [$start getNets] {
    if {![$net isSpecial] && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
odb::write_def $start $build/start_floorplan.def

# Pin shapes and SRAM places of the start, for the checks below
set start_pins {}
foreach term [$start getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend start_pins [list [$term getName] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set start_srams {}
foreach inst [$start getInsts] {
    lappend start_srams [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_die [list {*}[[$start getDieArea] ll] {*}[[$start getDieArea] ur]]
set start_core [list {*}[[$start getCoreArea] ll] {*}[[$start getCoreArea] ur]]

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

# As in revision A: synthesis buffers out, scan twins in ahead of the grid
remove_buffers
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
            stage_fail eco_start "clock gate [$inst getName] has its test enable off scan_en"
        }
    } else {
        $enable connect $scan_enable
        incr scan_flops
    }
}

# ----------------------------------------------------------------------------
# Floorplan and grid
# ----------------------------------------------------------------------------

# The supply ports must exist before the DEF is read, or their pins and
# wiring are skipped.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

foreach name {VDD VSS} type {POWER GROUND} {
    set term [odb::dbBTerm_create [$block findNet $name] $name]
    $term setSigType $type
    $term setIoType INOUT
}

read_def -floorplan_initialize $build/start_floorplan.def
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set die  [list {*}[[$block getDieArea] ll] {*}[[$block getDieArea] ur]]
set core [list {*}[[$block getCoreArea] ll] {*}[[$block getCoreArea] ur]]
if {$die ne $start_die || $core ne $start_core} {
    stage_fail eco_start "outline differs from the start: die $die core $core, start $start_die $start_core"
}

set pins {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        stage_fail eco_start "port [$term getName] has no pin"
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend pins [list [$term getName] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {[lsort $pins] ne [lsort $start_pins]} {
    stage_fail eco_start "pin shapes differ from the start"
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus FIRM
        }
        lappend srams [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
if {[lsort $srams] ne [lsort $start_srams]} {
    stage_fail eco_start "SRAM places differ from the start"
}

set_voltage_domain -name CORE -power VDD -ground VSS
check_supplies eco_start
check_macros eco_start
check_constraints eco_start

# ----------------------------------------------------------------------------
# Report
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
lassign $core core_x0 core_y0 core_x1 core_y1
set core_um2    [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) / double($dbu * $dbu)}]
set utilization [expr {$cell_area / ($core_um2 - $sram_area)}]

set report [open $reports/eco_start.txt w]
puts $report "Start       $::env(START_DB)"
puts $report [format "Cell area   %10.0f um2, %d scan flops" $cell_area $scan_flops]
puts $report [format "SRAM area   %10.0f um2" $sram_area]
puts $report [format "Die         %10.2f x %.2f um" [expr {[lindex $die 2] / double($dbu)}] \
    [expr {[lindex $die 3] / double($dbu)}]]
puts $report [format "Utilization %10.1f %%" [expr {100 * $utilization}]]
puts $report [format "Pin shapes  %10d, equal to the start" [llength $pins]]
puts $report [format "SRAMs       %10d, placed as in the start" [llength $srams]]
close $report
puts [format "Utilization %.1f %% in revision A's outline" [expr {100 * $utilization}]]

write_db $build/pdn.odb
