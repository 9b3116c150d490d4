# Shift mode beside the functional one

# The functional constraints time the ss, tt and ff scenes. The shift constraints get
# scenes of their own at the slow and fast corners, so that repairs see shift hold too.
set shift_sdc_file $::env(FLOW_SHIFT_SDC)
read_sdc -mode shift $shift_sdc_file
set scene_names [lmap scene [sta::scenes] {$scene name}]
foreach {scene code} {shift_ss SS shift_ff FF} {
    if {$scene ni $scene_names} {
        set libraries [lmap library [get_libs *_${code}_*] {get_name $library}]
        define_scene $scene -mode shift -liberty [concat $libraries $macro_masters]
    }
}

# Propagate the tester clock and read the shift budgets against its tree
set_mode shift
set_propagated_clock [all_clocks]
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
set_mode func
