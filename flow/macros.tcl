# Macro placement

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]

# Sort the macros by their place in the data flow
set log_macros [dict create]
set mask_macros [dict create]
set tag_macros [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    switch [$master getName] {
        fakeram7_64x256 {
            if {![regexp {bank\D*?([01])\D.*(data|pre)\D*?(lo|hi|[01])} $name -> bank kind half]} {
                error "macros: cannot tell bank, contents and half of $name"
            }
            set half [string map {0 lo 1 hi} $half]
            dict set log_macros $bank $kind $half $name
        }
        fakeregfile_64x64 {
            if {![regexp {bank\D*?([01])} $name -> bank]} {
                error "macros: cannot tell the bank of $name"
            }
            dict set mask_macros $bank $name
        }
        fakeregfile_128x64 {
            if {![regexp {readtag\D*?([0-3])} $name -> head] && ![regexp {head\D*?([0-3])} $name -> head]} {
                error "macros: cannot tell the head of $name"
            }
            dict set tag_macros $head $name
        }
        default {
            error "macros: no place planned for [$master getName] ($name)"
        }
    }
}
foreach {kind table count} [list log $log_macros 2 mask $mask_macros 2 readtag $tag_macros 4] {
    if {[dict size $table] != $count} {
        error "macros: found [dict size $table] $kind groups, expected $count"
    }
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Place the log banks in the south corners
# Each bank has a column of pre-images on the outside and a column of data on the inside. All
# macro pins sit on the west edge in R0. The pre-image column faces a channel between the two
# columns, and the data column faces the middle of the core, so that only half of the bank's
# data nets leave through the channel. With both columns facing the channel, about 4,200 nets
# had to cross the data column on M6 and global routing overflowed on 1,101 gcell edges.
set channel_width 20.0
set macro_halo 2.0
# The two halves of a column stand a gap apart. The lowest pin of the upper half (rd_out[0])
# lies 48 nm above its edge, so with the halves abutting its wire ran beside the lower half's
# obstruction, and each of the four upper halves kept a short or spacing marker there after
# detailed routing (run route_98747e9).
set stack_gap 1.08
lassign [macro_size [dict get $log_macros 0 data lo]] log_width log_height
set cluster_width [expr {2 * $log_width + $channel_width}]
set column_x [dict create \
    0 [list pre $core_lx MY data [expr {$core_lx + $log_width + $channel_width}] MY] \
    1 [list data [expr {$core_ux - $cluster_width}] R0 pre [expr {$core_ux - $log_width}] R0]]
foreach bank {0 1} {
    foreach {kind x orient} [dict get $column_x $bank] {
        set y $core_ly
        foreach half {lo hi} {
            place_macro -macro_name [dict get $log_macros $bank $kind $half] \
                -location [list $x $y] -orientation $orient
            set y [expr {$y + $log_height + $stack_gap}]
        }
    }
}
set cluster_top [expr {$core_ly + 2 * $log_height + $stack_gap}]

# Place the mask register files just north of each bank, pins facing the channel mouth
lassign [macro_size [dict get $mask_macros 0]] mask_width mask_height
set mask_y [expr {$cluster_top + 2 * $macro_halo}]
place_macro -macro_name [dict get $mask_macros 0] \
    -location [list [expr {$core_lx + $log_width + $channel_width}] $mask_y] -orientation R0
place_macro -macro_name [dict get $mask_macros 1] \
    -location [list [expr {$core_ux - $log_width - $channel_width - $mask_width}] $mask_y] -orientation MY
set bank_top [expr {$mask_y + $mask_height}]

# Place the read-tag files in a row between the banks, above the media logic
# Heads 0 and 1 face east and heads 2 and 3 face west, so both pin edges meet in the middle gap,
# which gets twice the room of a gap with one pin edge. The outer files stand back to back with
# the banks, one halo from them.
set media_band 40.0
lassign [macro_size [dict get $tag_macros 0]] tag_width tag_height
set row_left [expr {$core_lx + $cluster_width + 2 * $macro_halo}]
set row_right [expr {$core_ux - $cluster_width - 2 * $macro_halo}]
set gap_weights {0 2 4 2 0}
set gap_unit [expr {($row_right - $row_left - 4 * $tag_width) / [tcl::mathop::+ {*}$gap_weights]}]
set tag_y [expr {$core_ly + $media_band}]
set x $row_left
foreach head {0 1 2 3} orient {MY MY R0 R0} weight [lrange $gap_weights 0 3] {
    set x [expr {$x + $weight * $gap_unit}]
    place_macro -macro_name [dict get $tag_macros $head] -location [list $x $tag_y] -orientation $orient
    set x [expr {$x + $tag_width}]
}
puts [format "macros: banks %.1f um wide and %.1f um high, read-tag gaps %.1f and %.1f um" \
    $cluster_width [expr {$bank_top - $core_ly}] [expr {2 * $gap_unit}] [expr {4 * $gap_unit}]]

# Fix the macros and give each a halo
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set halo_dbu [expr {round($macro_halo * $dbu)}]
        odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    }
}
