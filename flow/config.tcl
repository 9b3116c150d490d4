# Layout flow settings

# Kit and run locations
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set build_dir $::env(FLOW_BUILD_DIR)
set sdc_file $::env(FLOW_SDC)

# Threads come from the caller so that a rerun at the same count repeats exactly
if {![info exists ::env(THREADS)] || ![string is integer -strict $::env(THREADS)]} {
    error "config: THREADS must be set to a whole number"
}
set_thread_count $::env(THREADS)

# Technology and cell views
set macro_masters {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}
set vt_flavours {L R SL}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}

# Corners: slow for setup, typical and fast for hold
set corner_codes {ss SS tt TT ff FF}
define_corners {*}[dict keys $corner_codes]
foreach {corner code} $corner_codes {
    foreach vt {LVT RVT SLVT} {
        foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_${stamp}.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    # The kit has one timing view of each macro, so every corner reads it
    foreach macro $macro_masters {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# Rows, taps and fill
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set target_utilization 0.62
# Taps, tie and scan_en buffers, sizing and the repairs of every stage grow the
# standard-cell area by about 15% from synthesis to routing (14.5% in run
# route_e91fcb6), so the outline allows for that and the routed block ends near
# the target.
set placement_growth 1.15
set core_margin 2.16

# Routing layers: signals stay on M7 and below, M8 and M9 carry only the supply mesh
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}

# Cells left to synthesis or barred from repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
