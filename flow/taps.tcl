# ==============================================================================
# taps.tcl                          Well taps and row ends
# ==============================================================================

source flow/setup.tcl
read_stage 3_pins

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# Taps 25 um apart keep every cell within the 30 um well rule. The halo clears
# one site row and a few sites around each macro.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R \
        -endcap_master  TAPCELL_ASAP7_75t_R \
        -distance       25 \
        -halo_width_x   1.0 \
        -halo_width_y   0.54

write_stage 4_taps
