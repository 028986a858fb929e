# ============================================================================
# pdn.tcl : power grid on Metal1, Metal5 and TopMetal1
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

read_db $build/floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal1 straps run north-south over the whole core and are the block's
# supply pins. Metal5 straps run east-west over the logic band and the SRAM
# rows. A Metal1 rail under a Metal5 strap would get no via stack to
# TopMetal1, and the Metal5 pad of a rail's via stack must stay 0.21 um from
# a strap (rule M5.b), so each Metal5 strap is centred midway between two
# rails (rails are 3.78 um apart) and its partner in the next gap. pdngen
# measures the offset from the core's lower edge to the strap's centre line.
set row_height 3.78
set m5_width   $::env(M5_WIDTH)
set m5_offset  [expr {$row_height / 2.0}]
set m5_spacing [expr {$row_height - $m5_width}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing $m5_spacing \
    -pitch $::env(M5_PITCH) -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_WIDTH) \
    -pitch $::env(TM1_PITCH) -offset [expr {$::env(TM1_PITCH) / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The macros' VDD!, VDDARRAY! and VSS! pins run north-south on Metal4, and
# the core grid's Metal5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {RM_IHPSG13_1P_.*} \
    -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supplies pdn
check_macros pdn

write_db $build/pdn.odb
