# ==============================================================================
# pdn.tcl                           Lane power grid
# ==============================================================================

source flow/setup.tcl
read_stage 4_taps

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M1 and M2 rails follow the rows. M5 and M6 straps 1.8 um apart carry the lane,
# and the M6 straps are its VDD and VSS pins at the top level. The lane's share
# of the drop is 0.3 %: at 5.4 um a row end beside a memory, with its rail's
# nearest via 2.4 um away, dropped 0.5 %, and the context memories 0.8 %.
# A grade may set other strap widths and spacings in LANE_GRID.
set straps [dict create m5_width 0.120 m5_spacing 0.072 m5_offset 0.300 \
                        m6_width 0.288 m6_spacing 0.096 m6_offset 0.513]
if {[info exists ::env(LANE_GRID)] && $::env(LANE_GRID) ne ""} {
    set straps [dict merge $straps $::env(LANE_GRID)]
}
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $straps m5_width] -spacing [dict get $straps m5_spacing] \
    -pitch 1.8 -offset [dict get $straps m5_offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $straps m6_width] -spacing [dict get $straps m6_spacing] \
    -pitch 1.8 -offset [dict get $straps m6_offset]
# On M5 straps of 0.216 um the grid takes the kit's wide power via, whose
# M4 pads are 96 nm tall, an even multiple of M4's width that the deck
# forbids (M4.W.3). LANE_GRID may bar such vias and hold the arrays to one
# row of cuts.
set rows {}
if {[dict exists $straps max_rows]} {
    lappend rows -max_rows [dict get $straps max_rows]
}
if {[dict exists $straps dont_use_vias]} {
    lappend rows -dont_use_vias [dict get $straps dont_use_vias]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} {*}$rows
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
# The core's M5 straps run over every memory; these vias drop them onto the
# memories' M4 supply pins.
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5} {*}$rows

pdngen

# ------------------------------------------------------------------------------
# Vias at the memories' pin edge
# ------------------------------------------------------------------------------
# An M5 strap that ends just past a memory's supply pins gets an M4-M5 via at
# the pins' end, 24 to 30 nm from the memory's signal pins, which the deck's
# M4 spacing rule forbids (M4.S.2). LANE_GRID may name a clearance from the
# signal pins, and grid vias nearer than that are removed; the straps that
# cross the rest of each supply pin still feed it.
if {[dict exists $straps via_clearance]} {
    set block     [ord::get_db_block]
    set dbu       [$block getDbUnitsPerMicron]
    set clearance [expr {round([dict get $straps via_clearance] * $dbu)}]
    set signal_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                lappend signal_pins [$pin getBBox]
            }
        }
    }
    set removed 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M4"} {
                    continue
                }
                foreach pin $signal_pins {
                    set dx [expr {max([$pin xMin] - [$box xMax], [$box xMin] - [$pin xMax], 0)}]
                    set dy [expr {max([$pin yMin] - [$box yMax], [$box yMin] - [$pin yMax], 0)}]
                    if {$dx < $clearance && $dy < $clearance} {
                        odb::dbSBox_destroy $box
                        incr removed
                        break
                    }
                }
            }
        }
    }
    puts "grid vias removed beside memory signal pins: $removed"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 5_pdn
