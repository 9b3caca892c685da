# ==============================================================================
# tapcell.tcl  Row cuts around the SRAMs and well taps
# ==============================================================================

# Rows narrower than the bank gap lie only in the gaps, where no logic is
# wanted. Removing them leaves no rail there that no strap reaches.
set halo $::env(WMP_MACRO_HALO)
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {$::env(WMP_BANK_GAP) + 1.0}]
