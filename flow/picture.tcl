# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef

# Read the views and the placed design
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(FLOW_DEF)

# Draw cells, macros and pins with only the ground grid, which leaves the cells visible
set image [file normalize $::env(FLOW_IMAGE)]
save_image -resolution 0.25 -display_option {Nets/Power false} $image

# Draw the placement density without the grid
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} [file rootname $image]_density.png
