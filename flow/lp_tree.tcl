# ============================================================================
# lp_tree.tcl : revision LP's clock tree, built by the shared tree stage
# ============================================================================

# Revision LP builds its tree with the shared stage's steps (SRAM clock pins
# off the tree, fanout copies, SRAMs hung on the register tree, timing repair
# and checks), so that those steps stand in one place. Only the tree
# builder's cells differ: its levels take LP_TREE_BUFFER and its leaf
# clusters LP_LEAF_BUFFER, and LP_TREE_OPTIONS adds options of its own.
# Once the tree is built, each of its buffers is sized down to the smallest
# cell of LP_SIZE_CELLS that keeps the slew within LP_SLEW_LIMIT. The shared stage's call is extended with those two
# options here, and flow/cts.tcl itself is left as revisions A, B and the
# speed grade run it.

rename clock_tree_synthesis ::lp_clock_tree_synthesis

proc clock_tree_synthesis {args} {
    set extra {}
    if {$::env(LP_TREE_BUFFER) ne ""} {
        lappend extra -tree_buf $::env(LP_TREE_BUFFER)
    }
    if {$::env(LP_LEAF_BUFFER) ne ""} {
        lappend extra -sink_clustering_buffer $::env(LP_LEAF_BUFFER)
    }
    foreach option $::env(LP_TREE_OPTIONS) {
        lappend extra $option
    }
    puts "lp_tree: clock_tree_synthesis $args $extra"
    ::lp_clock_tree_synthesis {*}$args {*}$extra
    if {[llength $::env(LP_SIZE_CELLS)]} {
        lp_size_clock_buffers $::env(LP_SIZE_CELLS) $::env(LP_SLEW_LIMIT)
    }
}

# Worst slew at a pin over both corners and edges
proc lp_pin_slew {name} {
    set pin [get_pins $name]
    return [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}

# Each buffer of the clock trees, from the leaves up, takes the smallest cell
# of the list for which the slew at its output and at each of its loads stays
# within the limit at the slow corner. A parent is sized once its loads have
# their final cells. A buffer for which no cell of the list meets the limit
# keeps the tree builder's cell.
proc lp_size_clock_buffers {cells limit} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set sized [dict create]
    set count 0
    foreach net [lreverse [clock_nets]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master]} {
            continue
        }
        set name  [$inst getName]
        set pins  [list "$name/X"]
        foreach term [net_loads $net] {
            lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
        set chosen $master
        foreach cell $cells {
            if {$cell eq $master} {
                break
            }
            replace_cell $name $cell
            set worst [tcl::mathfunc::max {*}[lmap pin $pins {lp_pin_slew $pin}]]
            if {$worst <= $limit} {
                set chosen $cell
                break
            }
        }
        if {[[$inst getMaster] getName] ne $chosen} {
            replace_cell $name $chosen
        }
        dict incr sized "$master>$chosen"
        incr count
    }
    puts "lp_tree: $count clock buffers sized at a slew limit of $limit ns: $sized"
}

source [file join [file dirname [info script]] cts.tcl]
