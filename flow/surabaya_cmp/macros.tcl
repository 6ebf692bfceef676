# ==============================================================================
# macros.tcl                        Lanes, PLL and spine placement guides
# ==============================================================================

source flow/setup.tcl
read_stage 1_floorplan

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

proc micron {value} {
    expr {double($value) / $::dbu}
}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
# Lanes 0 and 1 stand west in R0 and lanes 2 and 3 east in MY, so every lane
# has its ports on the edge that faces the spine. Lanes 0 and 2 are the south
# pair.
set lane        [[ord::get_db] findMaster cmp_lane]
set lane_width  [micron [$lane getWidth]]
set lane_height [micron [$lane getHeight]]
set north_y     [expr {$height - $lane_height}]
set east_x      [expr {$width - $lane_width}]

set lane_places [dict create \
    u_lane0 [list 0       0        R0] \
    u_lane1 [list 0       $north_y R0] \
    u_lane2 [list $east_x 0        MY] \
    u_lane3 [list $east_x $north_y MY]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cmp_lane"} {
        continue
    }
    lassign [dict get $lane_places [$inst getName]] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# PLL
# ------------------------------------------------------------------------------
# Mid-spine, between the south and the north pair, with its pins to the south.
# A hard blockage keeps every cell 5 um away.
set halo        5.0
set pll         [[ord::get_db] findMaster cmp_pll]
set pll_width   [micron [$pll getWidth]]
set pll_height  [micron [$pll getHeight]]
set pll_x       [expr {round(($width - $pll_width) / 2 / 0.048) * 0.048}]
set pll_y       [expr {round(($height - $pll_height) / 2 / 0.270) * 0.270}]

# The instance halo also keeps rows, and so taps, out of that margin.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cmp_pll"} {
        place_macro -macro_name [$inst getName] -location [list $pll_x $pll_y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    }
}
set pll_box [list [expr {$pll_x - $halo}] [expr {$pll_y - $halo}] \
                  [expr {$pll_x + $pll_width + $halo}] [expr {$pll_y + $pll_height + $halo}]]
create_blockage -region $pll_box

# ------------------------------------------------------------------------------
# Spine guides
# ------------------------------------------------------------------------------
# The spine's logic follows the data. Ingress, parser and steering gather at
# the south end between the s_axis_ pins and the south lanes' token pins, and
# merger and egress at the north end by the m_axis_ pins, drawn there by their
# own wires. A fence would also shut out the logic around its cells and
# stretch the parser's field crossbar, so these get none. Only the cells that must stand beside the PLL get regions: clock and
# reset control and the north-bound token transport just south of its halo,
# where its pins are, and the north-bound word transport just north of it.
set spine_left  $lane_width
set spine_right [expr {$width - $lane_width}]
lassign $pll_box halo_left halo_bottom halo_right halo_top

set guides [list \
    below [list $spine_left [expr {$halo_bottom - 24}] $spine_right $halo_bottom] \
          {u_clock_control.* u_reset_control.* u_token_transport.*} \
    above [list $spine_left $halo_top $spine_right [expr {$halo_top + 16}]] \
          {u_word_transport.*}]

foreach {name box patterns} $guides {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts [format "guide %-5s %5d cells in %s" $name $members $box]
}

write_stage 2_macros
