# ==============================================================================
# floorplan.tcl                     Lane outline, rows and tracks
# ==============================================================================

source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
if {"SLVT" in $flow_vts} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach abstract $::env(MACRO_LEFS) {
    read_lef $abstract
}
read_verilog $results/$design.v
link_design $design
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The outline is fixed at RTL freeze, so that a later synthesis or ECO moves
# neither the lane nor the top's channels and bumps.
set width  57.456
set height 178.200

initialize_floorplan -die_area  [list 0 0 $width $height] \
                     -core_area [list 0 0 $width $height] \
                     -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "lane outline %.3f x %.3f um, %.1f um2 of cells and macros, utilization %.1f%%" \
    $width $height $area [expr {100.0 * $area / $width / $height}]]

write_stage 1_floorplan
