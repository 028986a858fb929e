# ============================================================================
# remove_scan_tree.tcl : scan_en loads without their tree
# ============================================================================

# Fault that the target check must report: the planned scan_en tree taken
# out, so that the pin drives every scan enable itself. The routing is taken
# out too, and the check then times the placement estimate.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set root  [$block findNet scan_en]
if {$root eq "NULL"} {
    error "no scan_en net in $::env(DATABASE)"
}

# Tree buffers and the loads below them
set tree {}
foreach inst [$block getInsts] {
    if {[string match scan_en_tree_* [$inst getName]]} {
        lappend tree $inst
    }
}
if {![llength $tree]} {
    error "no scan_en tree buffer in $::env(DATABASE)"
}
set loads {}
foreach inst $tree {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![string match scan_en_tree_* [[$load getInst] getName]]} {
                lappend loads $load
            }
        }
    }
}

# Loads onto the pin's net, tree deleted
foreach load $loads {
    $load disconnect
    $load connect $root
}
foreach inst $tree {
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]}}]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {$net ne $root && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "[llength $tree] scan_en tree buffers taken out, [llength $loads] loads on scan_en"
write_db $::env(BROKEN_DATABASE)
