# rows cut around the SRAMs, leaving a keep-out for their pin escapes

cut_rows -halo_width_x $::env(FAL_MACRO_HALO) -halo_width_y $::env(FAL_MACRO_HALO)
