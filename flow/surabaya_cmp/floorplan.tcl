# ==============================================================================
# floorplan.tcl                     Top outline, rows and tracks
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
# Two lanes stand on each side of a 60 um spine, with a channel of at most
# 12 um between the south and the north lane of a side. The lane's abstract
# gives its size. The north lanes stand on a multiple of 2.16 um, where rows
# (0.27 um) and M4 tracks (0.048 um) meet, so that their pins stay on track.
set spine_width  60.480
set channel_max  12.0
set lane_grid    2.160

set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set lane        [[ord::get_db] findMaster cmp_lane]
set lane_width  [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]

set north_y [expr {floor(($lane_height + $channel_max) / $lane_grid + 1e-6) * $lane_grid}]
set channel [expr {$north_y - $lane_height}]
set width   [expr {2 * $lane_width + $spine_width}]
set height  [expr {$north_y + $lane_height}]

initialize_floorplan -die_area  [list 0 0 $width $height] \
                     -core_area [list 0 0 $width $height] \
                     -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "top outline %.3f x %.3f um, lanes %.3f x %.3f um, channel %.3f um" \
    $width $height $lane_width $lane_height $channel]

write_stage 1_floorplan
