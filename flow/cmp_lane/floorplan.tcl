# ==============================================================================
# floorplan.tcl                     Lane outline, rows and tracks
# ==============================================================================

source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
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
# The lane starts at 53% utilization of its synthesized cells and macros, at a
# height of 660 rows (178.2 um). The width is kept to whole steps of 0.432 um,
# where the sites and the M5 tracks meet.
set utilization 0.53
set row_height  0.270
set rows        660
set width_step  0.432

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set height [expr {$rows * $row_height}]
set width  [expr {ceil($area / $utilization / $height / $width_step) * $width_step}]

initialize_floorplan -die_area  [list 0 0 $width $height] \
                     -core_area [list 0 0 $width $height] \
                     -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "lane outline %.3f x %.3f um for %.1f um2 of cells and macros" $width $height $area]

write_stage 1_floorplan
