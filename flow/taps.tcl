# Well taps

# Cut the rows around the macros by their halo and place taps and end caps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
