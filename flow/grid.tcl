# Supply grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the core
# Each M5 strap lands on every rail of its net with a via stack through M3 and M4, so M5 stands
# at 7.2 um, which leaves a quarter fewer stacks than 5.4 um. At the kit's 10.8 um, rows that stop
# at a macro's halo ran up to 10 um past their last strap, and the clock leaf buffers beside the
# register files at such rail ends took the worst drop of the block. M6 stays at 5.4 um, since it
# spreads the current of each M7 riser along the rows.
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 7.2 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh under the bumps
# Bumps stand 40 um apart for each rail with VDD and VSS interleaved, and each rail has an M9
# strap under every bump column. M8 carries only the supply, so its straps repeat every 10 um
# for each rail. With M8 at the bump pitch, the runs of up to 20 um along the M7 risers and the
# M5 straps between two M8 straps of a net gave most of the drop.
# Both layers are at the kit's widest M8 and M9 (2.0 um), 3 um apart on M8.
set bump_pitch 40.0
set mesh_width 2.0
set m8_pitch 10.0
add_pdn_stripe -grid core_grid -layer M8 -width $mesh_width -pitch $m8_pitch \
    -spacing [expr {$m8_pitch / 2 - $mesh_width}] -offset [expr {$bump_pitch / 4}]
add_pdn_stripe -grid core_grid -layer M9 -width $mesh_width -pitch $bump_pitch \
    -spacing [expr {$bump_pitch / 2 - $mesh_width}] -offset [expr {$bump_pitch / 4}]

# M6 and M8 both run east-west, so narrow M7 risers join them
# A riser every 20 um for each rail halves the run of current along M6 against one under each
# M9 strap, for about 3% of the M7 tracks. VSS comes first so that the west edge, which has no VSS
# bump within 30 um, gets its own riser.
set riser_width 0.544
set riser_pitch 20.0
add_pdn_stripe -grid core_grid -layer M7 -width $riser_width -pitch $riser_pitch \
    -spacing [expr {$riser_pitch / 2 - $riser_width}] -offset 0.528 -starts_with GROUND

# Vias between the layers
# The default cut pitch of V6 and V8 arrays breaks the kit's cut spacing, so both are widened.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Tie the log macros' M4 pins to the M5 straps that cross them
# Each log macro is 33 um wide, so the core straps cross its pins four or five times for each net.
define_pdn_grid -name log_grid -macro -cells {fakeram7_64x256} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid log_grid -layers {M4 M5}

# Give the register files straps of their own up to M8
# A register file draws as much as a log macro on a quarter of its width, and feeding it from
# the M6 straps alone left the worst drop of the block at the register files. Each gets three
# pairs of M5 straps and two pairs of M7 risers over its body, which joins it to the M8 straps
# above without a run along M6.
define_pdn_grid -name register_file_grid -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid register_file_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid register_file_grid -layer M7 -width $riser_width -spacing [expr {2.0 - $riser_width}] \
    -pitch 4.0 -offset 1.5
add_pdn_connect -grid register_file_grid -layers {M4 M5}
add_pdn_connect -grid register_file_grid -layers {M5 M6}
add_pdn_connect -grid register_file_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_file_grid -layers {M7 M8}

pdngen
