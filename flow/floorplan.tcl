# Floorplan stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

# Read the netlist
read_verilog $::env(FLOW_NETLIST)
link_design hfu
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cell and macro area
# Each flop counts at its scan twin's area because the swap comes after the outline is fixed.
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regsub {^DFF([HL])QN(x[0-9])} $name {SDF\1\2} scan_name]} {
        set scan_master [$db findMaster $scan_name]
        if {$scan_master ne "NULL"} {
            set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

# Keep the core fixed at RTL freeze
# The outline was fixed when the RTL froze, at the core that the target utilization gave
# then: 628 rows of 6,276 sites. Later RTL changes fill it a little more instead of
# growing the die.
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_rows 628
set core_sites 6276
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, %.1f%% filled before growth" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Swap flops for scan flops
# The constraints are read after the swap, since they name the flops that it replaces.
source $flow_dir/scan_swap.tcl
read_sdc $sdc_file

# Macros, taps, pins and supply grid
# The grid follows the pins because it finds the band behind the head ports from them.
source $flow_dir/macros.tcl
source $flow_dir/taps.tcl
source $flow_dir/pins.tcl
source $flow_dir/grid.tcl

# Save the floorplan
file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/hfu.odb
write_def $build_dir/floorplan/hfu.def
report_design_area
