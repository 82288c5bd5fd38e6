# Keep-outs around the SRAMs
# Rows within the keep-out of an SRAM are removed. The gap leaves room for the pins' wiring
# and for the power straps that reach each SRAM.
cut_rows -halo_width_x $::env(SRAM_KEEPOUT) -halo_width_y $::env(SRAM_KEEPOUT)
