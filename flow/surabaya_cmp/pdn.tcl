# ==============================================================================
# pdn.tcl                           Top power grid and the PLL supply
# ==============================================================================

source flow/setup.tcl
read_stage 4_taps

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
# VDD_PLL is a net of its own: only the PLL's supply pin joins it.
add_global_connection -net VDD     -pin_pattern {^VDD$}     -power
add_global_connection -net VSS     -pin_pattern {^VSS$}     -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL

set pll [$block findInst u_pll]
set pll_center [expr {([[$pll getBBox] xMin] + [[$pll getBBox] xMax]) / 2.0 / $dbu}]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Spine rows carry M1 and M2 rails, tied to M7 straps that also cross the lanes.
# M8 straps 12.5 um apart and M9 straps 25 um apart, VDD and VSS in turn, put a
# bump of each rail every 50 um; the M9 straps are the top's supply pins. The
# PLL's own VDD_PLL strap runs over its supply pin, between the core straps.
set strap_width 1.600
set m9_offset   [expr {fmod($pll_center - 12.5, 50.0)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {12.5 - $strap_width}] -pitch 25.0 -offset 6.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {25.0 - $strap_width}] -pitch 50.0 -offset $m9_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch 50.0 -offset [expr {$pll_center - $strap_width / 2}] \
    -number_of_straps 1 -nets VDD_PLL
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
# The lanes' M6 straps are their supply pins. pdngen's own via pitch between
# M6 and M7 breaks the cut spacing, hence the wider pitch.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {^cmp_lane$} -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# PLL
# ------------------------------------------------------------------------------
# The core grid keeps off the PLL, whose own M8 straps join its M7 supply pins
# to the VDD_PLL strap and to the core's M9 VSS strap above it.
define_pdn_grid -name pll -voltage_domains CORE -macro -instances {^u_pll$} -halo {1.0 0.54 1.0 0.54}
add_pdn_stripe -grid pll -layer M8 -width 1.0 -spacing 2.0 -pitch 6.0 -offset 1.5 -nets {VSS VDD_PLL}
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen
foreach net {VDD VSS VDD_PLL} {
    check_power_grid -net $net
}

write_stage 5_pdn
