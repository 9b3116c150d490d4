# Supply grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the core
# The M5 and M6 straps run over the macros too, where they meet the macros' M4 supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh under the bumps
# Bumps stand 40 um apart for each rail with VDD and VSS interleaved, so each rail gets a
# strap every 40 um on M8 and M9, half a pitch from the other rail.
set bump_pitch 40.0
set mesh_width 1.6
add_pdn_stripe -grid core_grid -layer M8 -width $mesh_width -pitch $bump_pitch \
    -spacing [expr {$bump_pitch / 2 - $mesh_width}] -offset [expr {$bump_pitch / 4}]
add_pdn_stripe -grid core_grid -layer M9 -width $mesh_width -pitch $bump_pitch \
    -spacing [expr {$bump_pitch / 2 - $mesh_width}] -offset [expr {$bump_pitch / 4}]

# M6 and M8 both run east-west, so narrow M7 straps under the M9 straps join them
set riser_width 0.544
add_pdn_stripe -grid core_grid -layer M7 -width $riser_width -pitch $bump_pitch \
    -spacing [expr {$bump_pitch / 2 - $riser_width}] -offset [expr {$bump_pitch / 4 + ($mesh_width - $riser_width) / 2}]

# Vias between the layers
# The default cut pitch of V6 and V8 arrays breaks the kit's cut spacing, so both are widened.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Tie the macros' M4 pins to the M5 straps
define_pdn_grid -name macro_grid -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen
