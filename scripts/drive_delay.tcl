# ============================================================================
# drive_delay.tcl : driving cell delay into lumped pin loads
# ============================================================================

# Each port gets a net of its own that carries its capacitance as a port load
# and nothing else, as a chip sees the pin of a Liberty model.

foreach lib $::env(DRIVE_LIBS) {
    read_liberty $lib
}

set stream [open $::env(DRIVE_LOADS)]
set lines [split [string trim [read $stream]] \n]
close $stream
set loads {}
foreach line $lines {
    lassign [split $line ,] port capacitance
    if {![string is double -strict $capacitance]} {
        error "drive_delay: unreadable line in $::env(DRIVE_LOADS): $line"
    }
    lappend loads $port $capacitance
}
if {![llength $loads]} {
    error "drive_delay: no loads in $::env(DRIVE_LOADS)"
}

# ----------------------------------------------------------------------------
# Probe netlist
# ----------------------------------------------------------------------------

set netlist [file rootname $::env(DRIVE_DELAYS)].v
set names {}
set body {}
set index 0
foreach {port capacitance} $loads {
    lappend names in$index out$index
    lappend body "    input in$index;" "    output out$index;" "    assign out$index = in$index;"
    incr index
}
set stream [open $netlist w]
puts $stream "module drive_probe ([join $names {, }]);"
puts $stream [join $body \n]
puts $stream "endmodule"
close $stream
read_verilog $netlist
link_design drive_probe

# Loads are set before the first delay calculation, which they would not
# otherwise reach
set index 0
foreach {port capacitance} $loads {
    set_driving_cell {*}$::env(DRIVE_CELL) [get_ports in$index]
    set_load $capacitance [get_ports in$index]
    incr index
}

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------

# The driving cell delay less its delay at no load sits on the wire arc from
# the port to its load
set stream [open $::env(DRIVE_DELAYS) w]
set index 0
foreach {port capacitance} $loads {
    set edge [get_timing_edges -from [get_ports in$index] -to [get_ports out$index]]
    if {[llength $edge] != 1} {
        error "drive_delay: no wire arc for $port"
    }
    set rise [get_property $edge delay_max_rise]
    set fall [get_property $edge delay_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "drive_delay: no delay for $port: $rise $fall"
    }
    puts $stream "$port,$rise,$fall"
    incr index
}
close $stream
