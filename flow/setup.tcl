# ==============================================================================
# setup.tcl                         Libraries and settings for every stage
# ==============================================================================

set design    $::env(DESIGN_NAME)
set platform  $::env(PLATFORM_DIR)
set results   $::env(RESULTS_DIR)
set reports   $::env(REPORTS_DIR)
file mkdir $reports

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Setup is judged at SS (0.63 V, 100 C) and hold at FF. Flops and clock buffers
# are RVT, logic RVT or LVT.
# FLOW_CORNERS names the corners of a session; views take one at a time.
set corners   $::env(FLOW_CORNERS)
set kit_tags  {slow SS typical TT fast FF}
define_corners {*}$corners
set nldm $platform/lib/NLDM
foreach corner $corners {
    set tag [dict get $kit_tags $corner]
    foreach vt {RVT LVT} {
        read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $nldm/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
    }
    foreach view $::env(MACRO_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $view
    }
}

# ------------------------------------------------------------------------------
# Cells barred from repair
# ------------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and scan flops are placed only by the swap.
set barred_cells {
    *x1p*_ASAP7_75t_*  *xp*_ASAP7_75t_*
    SDF*  DFF*  ICG*  DHL*  DLL*
}

# ------------------------------------------------------------------------------
# Stage database
# ------------------------------------------------------------------------------
proc read_stage {stage} {
    read_db $::results/$stage.odb
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
    set_dont_use $::barred_cells
}

proc write_stage {stage} {
    write_db $::results/$stage.odb
}
