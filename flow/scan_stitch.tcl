# Scan chain stitching

set chain_count 32
set test_clock clk_tst
set scan_en_fanout 24
set scan_en_buffer BUFx4_ASAP7_75t_R

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock domain
set flop_domain [dict create]
set domain_flops [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {$clock_name eq $test_clock} {
        continue
    }
    dict set domain_flops $clock_name {}
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $flop_domain $inst]} {
            error "scan_stitch: [$inst getName] is clocked by both [dict get $flop_domain $inst] and $clock_name"
        }
        dict set flop_domain $inst $clock_name
        dict lappend domain_flops $clock_name $inst
    }
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $flop_domain $inst]} {
        error "scan_stitch: [$inst getName] has no functional clock"
    }
}
set flop_total [dict size $flop_domain]

# Share the chains between the domains by flop count
set chain_share [dict create]
set remainders {}
set given 0
dict for {domain flops} $domain_flops {
    set exact [expr {double([llength $flops]) * $chain_count / $flop_total}]
    set share [expr {max(1, int(floor($exact)))}]
    dict set chain_share $domain $share
    incr given $share
    lappend remainders [list $domain [expr {$exact - $share}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $chain_count} {
        break
    }
    dict incr chain_share [lindex $entry 0]
    incr given
}
if {$given != $chain_count} {
    error "scan_stitch: $given chains shared out instead of $chain_count"
}

# Find flops that a synchronizer's first stage would be
# A flop is taken as a first stage when its D input comes, through buffers and inverters only,
# from a port or from a flop of another domain. No chain may end on one.
proc first_stage {inst domain} {
    global flop_domain
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        if {[dict exists $flop_domain $driver]} {
            return [expr {[dict get $flop_domain $driver] ne $domain}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Order each domain's flops into chains by location
# A domain is cut into horizontal bands of equal count. Each band runs west along its lower half
# and back east along its upper half, so a chain starts and ends near the east edge.
set chains {}
dict for {domain flops} $domain_flops {
    set share [dict get $chain_share $domain]
    set located {}
    foreach inst $flops {
        lappend located [list $inst {*}[inst_center $inst]]
    }
    set located [lsort -integer -index 2 $located]
    set band_size [expr {int(ceil(double([llength $located]) / $share))}]
    for {set band 0} {$band < $share} {incr band} {
        set members [lrange $located [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
        set half [expr {[llength $members] / 2}]
        set outward [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set homeward [lsort -integer -index 1 [lrange $members $half end]]
        set order {}
        foreach entry [concat $outward $homeward] {
            lappend order [lindex $entry 0]
        }

        # Falling-edge flops lead the chain so that no bit passes two flops in one shift cycle
        set falling {}
        set rising {}
        foreach inst $order {
            if {[string match SDFL* [[$inst getMaster] getName]]} {
                lappend falling $inst
            } else {
                lappend rising $inst
            }
        }
        set order [concat $falling $rising]

        # Move the last flop that is no first stage to the end of the chain
        for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
            if {![first_stage [lindex $order $tail] $domain]} {
                break
            }
        }
        if {$tail < 0} {
            error "scan_stitch: every flop of a $domain chain is a synchronizer's first stage"
        }
        set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
        lappend chains [list $domain $order]
    }
}

# Return a net on an output pin, making one where the pin drives nothing
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from scan_in[i] to scan_out[i]
set report [open $build_dir/place/scan_chains.txt w]
puts $report "chain domain flops first last"
set chain 0
set old_out_nets {}
foreach entry $chains {
    lassign $entry domain order
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set previous_net [output_net $in_term "scan_in_$chain"]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous_net
        set previous_net [output_net [$inst findITerm QN] "[$inst getName]_scan"]
    }
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
        $out_term disconnect
        lappend old_out_nets $old_net
    }
    $out_term connect $previous_net
    puts $report [format "%d %s %d %s %s" $chain $domain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
}
close $report

# Remove the tie cells that held the scan outputs low
set removed_ties 0
foreach net [lsort -unique $old_out_nets] {
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
            incr removed_ties
        }
        odb::dbNet_destroy $net
    }
}
puts "scan_stitch: [llength $chains] chains over $flop_total flops, $removed_ties tie cells removed"
dict for {domain share} $chain_share {
    puts "scan_stitch: $domain has $share chains of [llength [dict get $domain_flops $domain]] flops"
}

# Build a buffer tree on scan_en
# Loads are cut into columns and then into groups of at most the fanout, each driven by a buffer
# at its centre; the buffers are grouped the same way until the port drives few enough.
proc buffer_level {net loads level} {
    global scan_en_fanout scan_en_buffer
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $scan_en_buffer]
    set located {}
    foreach iterm $loads {
        lappend located [list $iterm {*}[inst_center [$iterm getInst]]]
    }
    set columns [expr {max(1, int(ceil(sqrt(double([llength $located]) / $scan_en_fanout))))}]
    set column_size [expr {int(ceil(double([llength $located]) / $columns))}]
    set located [lsort -integer -index 1 $located]
    set inputs {}
    set group 0
    for {set column 0} {$column < $columns} {incr column} {
        set members [lsort -integer -index 2 [lrange $located [expr {$column * $column_size}] [expr {($column + 1) * $column_size - 1}]]]
        for {set start 0} {$start < [llength $members]} {incr start $scan_en_fanout} {
            set part [lrange $members $start [expr {$start + $scan_en_fanout - 1}]]
            set x 0
            set y 0
            foreach entry $part {
                incr x [lindex $entry 1]
                incr y [lindex $entry 2]
            }
            set name "scan_en_l${level}_$group"
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block $name]
            foreach entry $part {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm Y] connect $branch
            [$buffer findITerm A] connect $net
            $buffer setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
            $buffer setPlacementStatus PLACED
            lappend inputs [$buffer findITerm A]
            incr group
        }
    }
    return $inputs
}

set scan_en_net [[$block findBTerm scan_en] getNet]
set loads [$scan_en_net getITerms]
set level 0
while {[llength $loads] > $scan_en_fanout} {
    set loads [buffer_level $scan_en_net $loads $level]
    puts "scan_stitch: scan_en level $level has [llength $loads] buffers"
    incr level
}

# Keep the tree through the timing-driven placement, which would otherwise take it apart
foreach inst [$block getInsts] {
    if {[string match scan_en_l* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}
global_connect
