# Supply grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the core
# M5 and M6 stand at the kit's 10.8 um. Each M5 strap lands on every rail of its net with a via
# stack through M3 and M4, and M6 is one of the two crowded horizontal signal layers, so at
# 5.4 um the grid took the tracks that detailed routing lacked. The M7 risers every 10 um keep
# the run along M6 short, and the macros get denser straps of their own below.
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
set strap_pitch 10.8
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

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

# Tie the log macros' M4 pins to straps of their own
# Over the macros M5 and M6 stay at 5.4 um, where few signals cross, so that the macro pins
# reach the M7 risers without a long run along the sparser core straps.
define_pdn_grid -name log_grid -macro -cells {fakeram7_64x256} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid log_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid log_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid log_grid -layers {M4 M5}
add_pdn_connect -grid log_grid -layers {M5 M6}
add_pdn_connect -grid log_grid -layers {M6 M7} -cut_pitch 0.078

# Give the register files straps of their own up to M8
# A register file draws as much as a log macro on a quarter of its width, and feeding it from
# the core straps alone left the worst drop of the block at the register files. Each gets M5
# straps every 2.7 um, M6 straps every 5.4 um and two pairs of M7 risers over its body, which
# join it to the M8 straps above.
define_pdn_grid -name register_file_grid -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid register_file_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid register_file_grid -layer M7 -width $riser_width -spacing [expr {2.0 - $riser_width}] \
    -pitch 4.0 -offset 1.5
add_pdn_stripe -grid register_file_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid register_file_grid -layers {M4 M5}
add_pdn_connect -grid register_file_grid -layers {M5 M6}
add_pdn_connect -grid register_file_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_file_grid -layers {M7 M8}

pdngen

# Thin the rail stacks behind the head ports
# The heads' pin registers and output queues fill the rows behind the north edge with the
# densest pin access of the block. There the M2 to M5 stack at every rail crossing of a strap
# (one each 0.27 um along a strap pair) took the M3 and M4 tracks round it, and detailed routing
# left its markers beside them. In that band only every second strap pair, counted from the
# core's west edge, keeps its stacks, so each rail there meets a stack every 21.6 um. The band
# lies north of the last VDD bump row, so its VDD rails are fed from the south through the M5
# and M6 straps, which all stay.
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Span the band over the head pins
set head_edges {}
foreach bterm [$block getBTerms] {
    if {[regexp {^h[0-3]_} [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend head_edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
    }
}
if {[llength $head_edges] == 0} {
    error "grid: no head pins placed, so the band behind them cannot be found"
}
set band_lx [tcl::mathfunc::min {*}$head_edges]
set band_ux [tcl::mathfunc::max {*}$head_edges]

# Size the band by the pin registers and output queues
# They share their rows about equally with their muxes and port buffers (40 to 48% of the cell
# area of those rows in the flow's placement before the band), so the band is as deep as the
# registers alone would fill at half the target utilization.
set pin_register_pattern {^g_head\\?\[[0-3]\\?\]\.u_head\.(req_pin|rwd_pin|link_down_q|g_ndr_row|g_drs_row)}
set pin_register_area 0.0
set pin_registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [regexp $pin_register_pattern [$inst getName]]} {
        set pin_register_area [expr {$pin_register_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr pin_registers
    }
}
if {$pin_registers == 0} {
    error "grid: no pin registers or output queue rows found in the heads"
}
set band_depth [expr {$pin_register_area / ($band_ux - $band_lx) / ($target_utilization / 2)}]
set band_ly [expr {$core_uy - $band_depth}]
puts [format "grid: band behind the head ports x %.2f to %.2f, y %.2f to %.2f (%d registers, %.0f um2)" \
    $band_lx $band_ux $band_ly $core_uy $pin_registers $pin_register_area]

# Take the stacks of every second strap pair out of the band
# A stack is the V2, V3 and V4 vias and the M3 pad at one crossing of a strap and a rail.
set stack_shapes 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || ![regexp {^VIA(23|34|45)_} [$via getName]]} {
                    continue
                }
            } elseif {[[$box getTechLayer] getName] ne "M3"} {
                continue
            }
            set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
            set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
            if {$x < $band_lx || $x > $band_ux || $y < $band_ly} {
                continue
            }
            if {int(floor(($x - $core_lx) / $strap_pitch)) % 2 == 1} {
                odb::dbSBox_destroy $box
                incr stack_shapes
            }
        }
    }
}
if {$stack_shapes == 0} {
    error "grid: no rail stack found in the band behind the head ports"
}
puts "grid: $stack_shapes stack shapes taken out of the band"
