# ============================================================================
# synth.tcl : Yosys synthesis to slow-corner kit cells
# ============================================================================

yosys -import

set top        $::env(SYNTH_TOP)
set out        $::env(BUILD_DIR)
set cell_lib   $::env(CELL_LIB_SLOW)
set sram_libs  $::env(SRAM_LIB_SLOW)
set dont_use   {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $cell }
file mkdir $out/reports

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Kit cells and SRAMs as black boxes
read_liberty -lib $cell_lib
foreach lib $sram_libs { read_liberty -lib $lib }

read_slang --top $top --keep-hierarchy --ignore-assertions \
    --threads $::env(THREADS) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis, one module at a time
# ----------------------------------------------------------------------------

synth -top $top -run :fine
synth -top $top -run fine:check
chformal -remove
delete t:\$print

# Enable banks that the RTL does not gate itself get a kit clock gate. Its
# test enable is left open here and joined to scan_en after flattening.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $::env(SYNTH_GATE_MIN_FLOPS)
yosys rename -enumerate -pattern inferred_gate_% t:sg13g2_slgcp_1

# Flops keep the names of the registers that they hold
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constr "set_load $::env(SYNTH_LOAD)"
close $constr

# This script maps for delay against the core clock period. The buffers that
# it adds are removed at the floorplan, and placement repair buffers what the
# layout needs.
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
    -liberty $cell_lib {*}$dont_use -D $::env(SYNTH_PERIOD_PS) -constr $out/abc.constr
opt_clean -purge

# Constants come from tie cells, one for each tied pin
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

# Every cell gets a public name first, so that after flattening its name
# starts with the instance path of the unit that it came from.
yosys rename -enumerate t:*

# Units are the instances of the project's own modules in the top
set units {}
foreach line [split [tee -q -s result.string select -list $top/t:rpe_*] "\n"] {
    if {[string trim $line] ne ""} { lappend units [lindex [split [string trim $line] /] 1] }
}
flatten
opt_clean -purge

# Inferred gates take their test enable from the scan_en port. A unit
# synthesized on its own may have no such port, and its gates are then held
# in functional mode.
set scan_enable [expr {[string trim [tee -q -s result.string select -list $top/w:scan_en]] ne "" ? "scan_en" : "1'b0"}]
yosys cd $top
foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1] {
    set name [lindex [split $gate /] 1]
    if {[string match *inferred_gate_* $name]} {
        connect -port $name SCE $scan_enable
    }
}
yosys cd

insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set libargs [list -liberty $cell_lib]
foreach lib $sram_libs { lappend libargs -liberty $lib }
tee -q -o $out/reports/synth_stat.txt stat {*}$libargs

# Cells, buffers, ties, flops, clock gates and SRAMs in a selection, with its
# area and its area less the buffers
proc count_cells {libargs selection} {
    set counts [dict create cells 0 buffers 0 ties 0 flops 0 gates 0 macros 0 area 0 logic_area 0]
    foreach {key cells} [list area $selection logic_area [concat $selection t:sg13g2_buf_* %d]] {
        set text [tee -q -s result.string stat {*}$libargs {*}$cells]
        if {![regexp {Chip area for (?:top )?module '[^']*': ([0-9.]+)} $text -> area]} {
            error "no chip area in the statistics of $selection"
        }
        dict set counts $key $area
    }
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\d+)\s+\S+\s+(sg13g2_\w+|RM_\w+)$} $line -> number cell]} {
            switch -glob $cell {
                sg13g2_tie*   { dict incr counts ties $number }
                sg13g2_*df*   { dict incr counts flops $number }
                sg13g2_slgcp* { dict incr counts gates $number }
                RM_*          { dict incr counts macros $number }
            }
            dict incr counts cells $number
        }
    }
    set text [tee -q -s result.string select -count {*}$selection t:sg13g2_buf_* %i]
    regexp {(\d+) objects} $text -> buffers
    dict set counts buffers $buffers
    dict incr counts cells $buffers
    return $counts
}

set table [open $out/reports/synth_units.txt w]
set format "%-18s %8s %8s %6s %6s %6s %4s %12s %12s"
puts $table [format $format unit cells buffers ties flops gates sram area_um2 no_buffer_um2]
set glue [list $top/*]
foreach unit $units {
    lappend glue $top/$unit.* %d
}
set rows [concat [join [lmap unit $units {list $unit $top/$unit.*}]] [list "top level" $glue total $top/*]]
foreach {unit selection} $rows {
    set counts [count_cells $libargs $selection]
    dict with counts {
        puts $table [format $format $unit $cells $buffers $ties $flops $gates $macros \
            [format %.0f $area] [format %.0f $logic_area]]
    }
}
close $table
