# ==============================================================================
# pdn.tcl                           Top power grid, bumps and the PLL supply
# ==============================================================================

source flow/setup.tcl
read_stage 4_taps

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

proc micron {value} {
    expr {double($value) / $::dbu}
}

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
# VDD_PLL is a net of its own: only the PLL's supply pin joins it.
add_global_connection -net VDD     -pin_pattern {^VDD$}     -power
add_global_connection -net VSS     -pin_pattern {^VSS$}     -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL

set pll     [$block findInst u_pll]
set pll_box [$pll getBBox]
set pll_x   [expr {([micron [$pll_box xMin]] + [micron [$pll_box xMax]]) / 2}]
set pll_y   [expr {([micron [$pll_box yMin]] + [micron [$pll_box yMax]]) / 2}]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Spine rows carry M1 and M2 rails, tied to M7 straps that also cross the
# lanes. M8 straps 6.25 um apart and M9 bundles 25 um apart, VSS and VDD in
# turn, so that each rail has a bundle every 50 um under its bumps. A bundle
# is three straps 6 um apart, all under the bump's pad, since M9 is thin
# and carries each bump's current 25 um along. The M9 pattern is centred on
# the PLL with VSS over its middle, so the VDD bundles pass 25 um either
# side, clear of its halo. M8 is laid out from the PLL's middle too, so that
# every bump sits on a crossing of its rail's M8 and M9 straps. Both layers
# take the widest strap that the rules allow, and M8 carries no signal.
set strap_width 2.000
set m8_pitch    12.5
set m9_pitch    50.0
set vdd_first   [expr {fmod($pll_x + $m9_pitch / 2, $m9_pitch)}]
set vss_row     [expr {fmod($pll_y, $m8_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$m8_pitch / 2 - $strap_width}] \
    -pitch $m8_pitch -offset $vss_row -starts_with GROUND -nets {VSS VDD}
# The middle strap of the bundle over the PLL is VDD_PLL's own, right above
# the PLL's VDD_PLL pin.
set bundle_shifts {-6.0 0.0 6.0}
for {set center [expr {fmod($pll_x, $m9_pitch / 2)}]} {$center < $width} {set center [expr {$center + $m9_pitch / 2}]} {
    set net [expr {round(($center - $pll_x) / ($m9_pitch / 2)) % 2 ? "VDD" : "VSS"}]
    foreach shift $bundle_shifts {
        set x [expr {$center + $shift}]
        if {$x - $strap_width / 2 < 0 || $x + $strap_width / 2 > $width} {
            continue
        }
        if {abs($center - $pll_x) < 0.01 && $shift == 0.0} {
            set net_here VDD_PLL
        } else {
            set net_here $net
        }
        add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $m9_pitch -number_of_straps 1 \
            -offset $x -nets $net_here
    }
}
# Wider cut pitches than pdngen's own: its V6 arrays leave 34 nm between
# cuts, where the rules want 45, and its V8 arrays break the layout checks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
# The lanes' M6 straps are their supply pins. The lanes draw most of the
# current, so the M7 straps over them stand twice as dense as the spine's.
# The V6 arrays take the same wider pitch as the core's.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {^cmp_lane$} -halo {0 0 0 0}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35 -nets {VDD VSS}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# ------------------------------------------------------------------------------
# PLL
# ------------------------------------------------------------------------------
# M8 straps over the PLL, VSS and VDD_PLL in turn, join its M7 supply pins to
# the VSS straps over it and to the VDD_PLL strap above its VDD_PLL pin,
# which carries its bump. That strap, laid with the core's M9 above, runs the
# spine's height, so that the core's M9 is not cut around the PLL's grid, and
# it has no via but those to the PLL's M8 straps.
set pll_strap_x $pll_x

define_pdn_grid -name pll -voltage_domains CORE -macro -instances {^u_pll$} -halo {1.0 0.54 1.0 0.54}
add_pdn_stripe -grid pll -layer M8 -width 1.0 -spacing 2.0 -pitch 6.0 -offset 1.5 -nets {VSS VDD_PLL}
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen

# ------------------------------------------------------------------------------
# Core VDD off the PLL
# ------------------------------------------------------------------------------
# pdngen runs the core's M7 straps across the PLL, whose footprint is left to
# VDD_PLL and VSS. The VDD straps over it are cut back to the edges of its
# halo, with any via of theirs inside; those beside it stay whole, since they
# feed the short rows of the side channels.
set halo   5.0
set keep   [list [expr {[$pll_box xMin] - round($halo * $dbu)}] [expr {[$pll_box yMin] - round($halo * $dbu)}] \
                 [expr {[$pll_box xMax] + round($halo * $dbu)}] [expr {[$pll_box yMax] + round($halo * $dbu)}]]
lassign $keep keep_x1 keep_y1 keep_x2 keep_y2

proc inside_keep {box} {
    expr {[$box xMax] > $::keep_x1 && [$box xMin] < $::keep_x2 && [$box yMax] > $::keep_y1 && [$box yMin] < $::keep_y2}
}

set straps {}
set vias   {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![inside_keep $box]} {
            continue
        }
        if {[$box isVia]} {
            lappend vias $box
        } elseif {[$box xMax] <= [$pll_box xMin] || [$box xMin] >= [$pll_box xMax]} {
            continue
        } elseif {[[$box getTechLayer] getName] eq "M7"} {
            lappend straps $swire $box
        } elseif {[$box yMax] > [$pll_box yMin] && [$box yMin] < [$pll_box yMax]} {
            error "core VDD on [[$box getTechLayer] getName] crosses the PLL"
        }
    }
}

set cut 0
set spans {}
foreach {swire box} $straps {
    set layer [$box getTechLayer]
    set shape [$box getWireShapeType]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    lappend spans $x1 $x2
    odb::dbSBox_destroy $box
    if {$y1 < $keep_y1} {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $keep_y1 $shape
    }
    if {$y2 > $keep_y2} {
        odb::dbSBox_create $swire $layer $x1 $keep_y2 $x2 $y2 $shape
    }
    incr cut
}

# Vias under the cut pieces go with them.
set dropped 0
foreach box $vias {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach {x1 x2} $spans {
        if {$x >= $x1 && $x <= $x2} {
            odb::dbSBox_destroy $box
            incr dropped
            break
        }
    }
}
puts "core VDD straps cut back from the PLL: $cut, vias dropped: $dropped"

foreach net {VDD VSS VDD_PLL} {
    check_power_grid -net $net
}

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------
# Pads of 16 um, each rail's 50 um apart over its own M9 straps, centred on
# its own M8 straps: VDD in rows 25 um off the PLL's middle, VSS in rows
# 12.5 um beyond. The VDD_PLL bump stands above the PLL, and a pad that would
# come within 2 um of it is left out. Each pad feeds the straps under it
# at points 2.5 um apart. Both lists feed the drop analysis and sign-off's
# sources.
set pad   16.0
set rows  [dict create VSS [expr {fmod($pll_y + $m9_pitch / 2, $m9_pitch)}] \
                       VDD [expr {fmod($pll_y + $m8_pitch / 2, $m9_pitch)}]]
set lines [dict create VDD $vdd_first VSS [expr {$vdd_first + $m9_pitch / 2}]]

proc m9_boxes {net} {
    set found {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend found [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
            }
        }
    }
    return $found
}

proc feed {net x y} {
    set points {}
    foreach box [m9_boxes $net] {
        lassign $box x1 y1 x2 y2
        set middle [expr {($x1 + $x2) / 2}]
        if {abs($middle - $x) > $::pad / 2} {
            continue
        }
        for {set step -3} {$step <= 3} {incr step} {
            set point [expr {$y + 2.5 * $step}]
            if {$point > $y1 && $point < $y2} {
                lappend points [format "%s,M9,%.3f,%.3f" $net $middle $point]
            }
        }
    }
    return $points
}

set bumps   [open $results/bumps.csv w]
set sources [open $results/sources.csv w]
puts $bumps   "net,x,y"
puts $sources "net,layer,x,y"
set bundle [dict create VDD 2 VSS 2 VDD_PLL 1]
dict set pads VDD_PLL [list $pll_strap_x $pll_y]
foreach net {VDD VSS} {
    for {set x [dict get $lines $net]} {$x < $width} {set x [expr {$x + $m9_pitch}]} {
        for {set y [dict get $rows $net]} {$y + $pad / 2 <= $height} {set y [expr {$y + $m9_pitch}]} {
            if {$y - $pad / 2 >= 0} {
                dict lappend pads $net $x $y
            }
        }
    }
}
set placed {}
set listed [dict create]
dict for {net places} $pads {
    foreach {x y} $places {
        set points [feed $net $x $y]
        if {[llength $points] < 7 * [dict get $bundle $net]} {
            continue
        }
        set clear 1
        foreach {other_x other_y} $placed {
            if {abs($other_x - $x) < $pad + 2.0 && abs($other_y - $y) < $pad + 2.0} {
                set clear 0
            }
        }
        if {!$clear} {
            continue
        }
        lappend placed $x $y
        puts $bumps [format "%s,%.3f,%.3f" $net $x $y]
        puts $sources [join $points \n]
        dict lappend listed $net {*}$points
    }
}
close $bumps
close $sources

# ------------------------------------------------------------------------------
# Sign-off's source list
# ------------------------------------------------------------------------------
# The sign-off configuration includes this list, and its committed copy is
# compared with the one built here, so that a moved bump fails sign-off.
set toml [open $results/surabaya_cmp_sources.toml w]
puts $toml "# [string repeat = 78]"
puts $toml [format "# %-33s %s" surabaya_cmp_sources.toml "Supply source points of the top's bumps"]
puts $toml "# [string repeat = 78]"
puts $toml ""
puts $toml "# Generated by flow/surabaya_cmp/pdn.tcl, the top's grid stage, in the"
puts $toml "# top's build folder. Copy it to signoff/ whenever the grid or the bumps move."
puts $toml "# Each bump feeds every M9 strap under its 16 um pad at seven points 2.5 um apart."
puts $toml ""
puts $toml "\[power\]"
foreach net {VDD VSS VDD_PLL} {
    puts $toml "sources.$net = \["
    set row {}
    foreach point [dict get $listed $net] {
        lassign [split $point ,] name layer x y
        lappend row [format {["%s", %s, %s]} $layer $x $y]
        if {[llength $row] == 7} {
            puts $toml "    [join $row {, }],"
            set row {}
        }
    }
    if {[llength $row]} {
        puts $toml "    [join $row {, }],"
    }
    puts $toml "\]"
}
close $toml

write_stage 5_pdn
