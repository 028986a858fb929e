# ============================================================================
# break_floorplan.tcl : broken copy of the placed database
# ============================================================================

# Faults that the floorplan check must report: HIST turned to R0 in the
# south row, apb_psel on the north edge, a standard cell inside the halo of
# LB0 and, once the chains are stitched, chain 0 cut from its scan input.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no macro matches $pattern"
}

# HIST in the orientation of the north row
set hist [find_macro *u_hist?u_macro]
set box  [$hist getBBox]
set x    [$box xMin]
set y    [$box yMin]
$hist setPlacementStatus PLACED
$hist setOrient R0
$hist setLocation $x $y
$hist setPlacementStatus FIRM

# apb_psel on the north edge
set width [expr {[[[ord::get_db_tech] findLayer Metal2] getWidth] / double($dbu)}]
place_pin -pin_name apb_psel -layer Metal2 -pin_size [list $width 1.0] -force_to_die_boundary \
    -location [list [expr {[$die dx] / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]]

# A cell 4 um below LB0
set lb0 [find_macro *u_lb0?u_macro]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
        break
    }
}
set box [$lb0 getBBox]
$inst setLocation [expr {[$box xMin] + 100 * $dbu}] [expr {[$box yMin] - 4 * $dbu - [[$inst getMaster] getHeight]}]
puts "moved [$inst getName] into the halo of [$lb0 getName]"

# The first scan input of chain 0 on scan_in[7], found through the buffers
# that follow the port
set net [[$block findBTerm "scan_in\[0\]"] getNet]
if {[llength [$net getITerms]]} {
    set moved 0
    while {!$moved} {
        set next NULL
        foreach term [$net getITerms] {
            set pin [[$term getMTerm] getName]
            if {$pin eq "SCD"} {
                $term disconnect
                $term connect [[$block findBTerm "scan_in\[7\]"] getNet]
                puts "moved [[$term getInst] getName]/SCD to scan_in\[7\]"
                set moved 1
                break
            }
            if {$pin eq "A" && [[$term getInst] findITerm X] ne "NULL"} {
                set next [[[$term getInst] findITerm X] getNet]
            }
        }
        if {!$moved && $next eq "NULL"} {
            error "no scan input found behind scan_in\[0\]"
        }
        set net $next
    }
}

write_db $::env(BROKEN_DATABASE)
