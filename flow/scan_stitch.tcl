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

# Find flops at a clock-domain crossing
# No chain may start or end on a flop whose D input comes, through buffers and inverters only,
# from a reset pin or another domain (a synchronizer's first stage), nor on one whose output
# reaches a flop of another domain within a few levels of logic (asynchronous FIFO storage). The
# crossing bounds on those flops would otherwise cover the paths from scan_in and to scan_out.
set asynchronous_ports {rst_core_n rst_cfg_n rst_mem_n}

# Buffers and inverters of every kind, clock inverters and hold buffers too, have only A and Y
proc through_cell {inst} {
    set signals {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend signals [[$iterm getMTerm] getName]
        }
    }
    return [expr {[lsort $signals] eq {A Y}}]
}

proc first_stage {inst domain} {
    global flop_domain asynchronous_ports
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getName] in $asynchronous_ports} {
                return 1
            }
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
        if {![through_cell $driver]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc crossing_launch {inst domain} {
    global flop_domain
    set nets [list [[$inst findITerm QN] getNet]]
    set seen [dict create]
    for {set level 0} {$level < 12 && [llength $nets] > 0 && [dict size $seen] < 20000} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[dict exists $seen $load]} {
                    continue
                }
                dict set seen $load 1
                if {[dict exists $flop_domain $load]} {
                    if {[dict get $flop_domain $load] ne $domain && [[$iterm getMTerm] getName] eq "D"} {
                        return 1
                    }
                    continue
                }
                if {[[$load getMaster] isBlock]} {
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

proc ordinary {inst domain} {
    return [expr {![first_stage $inst $domain] && ![crossing_launch $inst $domain]}]
}

# Return the first and last ordinary flops of a chain, or -1 where there are not two
proc chain_ends {order domain} {
    set head -1
    for {set index 0} {$index < [llength $order]} {incr index} {
        if {[ordinary [lindex $order $index] $domain]} {
            set head $index
            break
        }
    }
    for {set index [expr {[llength $order] - 1}]} {$index > $head} {incr index -1} {
        if {[ordinary [lindex $order $index] $domain]} {
            return [list $head $index]
        }
    }
    return {-1 -1}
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
    set bands {}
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

        lappend bands $order
    }

    # Start and end each chain on ordinary flops
    # A band made only of FIFO storage and synchronizers has none, so it takes them from the
    # nearest band that can spare one and keep its own two ends.
    for {set band 0} {$band < $share} {incr band} {
        set order [lindex $bands $band]
        set donors {}
        for {set other 0} {$other < $share} {incr other} {
            if {$other != $band} {
                lappend donors [list $other [expr {abs($other - $band)}]]
            }
        }
        set donors [lsort -integer -index 1 $donors]
        while {[lindex [chain_ends $order $domain] 0] < 0 && [llength $donors] > 0} {
            set donor [lindex $donors 0 0]
            set donor_order [lindex $bands $donor]
            set lent 0
            for {set index 0} {$index < [llength $donor_order]} {incr index} {
                set candidate [lindex $donor_order $index]
                set rest [lreplace $donor_order $index $index]
                if {[ordinary $candidate $domain] && [lindex [chain_ends $rest $domain] 0] >= 0} {
                    lset bands $donor $rest
                    lappend order $candidate
                    set lent 1
                    break
                }
            }
            if {!$lent} {
                set donors [lrange $donors 1 end]
            }
        }
        lassign [chain_ends $order $domain] head tail
        if {$head < 0} {
            error "scan_stitch: no $domain flops at no crossing are left to start and end a chain on"
        }
        set middle [lreplace [lreplace $order $tail $tail] $head $head]
        lset bands $band [concat [list [lindex $order $head]] $middle [list [lindex $order $tail]]]
    }
    foreach order $bands {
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
# Synthesis drives each scan output from a tie cell through a port buffer. The chain end takes
# over the buffer input, so the port keeps its buffer, and the tie is removed once unused.
set report [open $build_dir/place/scan_chains.txt w]
puts $report "chain domain flops first last"
set chain 0
set freed_nets {}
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

    set out_net [$out_term getNet]
    set port_buffer NULL
    if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 1} {
        set driver [lindex [$out_net getITerms] 0]
        if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set port_buffer [$driver getInst]
        }
    }
    if {$port_buffer ne "NULL"} {
        set buffer_input [$port_buffer findITerm A]
        lappend freed_nets [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous_net
    } else {
        if {$out_net ne "NULL"} {
            $out_term disconnect
            lappend freed_nets $out_net
        }
        $out_term connect $previous_net
    }
    puts $report [format "%d %s %d %s %s" $chain $domain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
}
close $report

# Remove the tie cells and buffers that drove the scan outputs and now drive nothing
set removed 0
set pending [lsort -unique $freed_nets]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength $drivers] != 1} {
        continue
    }
    set driver [lindex $drivers 0]
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        continue
    }
    set input [$driver findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}
puts "scan_stitch: [llength $chains] chains over $flop_total flops, $removed unused tie cells and buffers removed"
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
            set branch [odb::dbNet_create $block ${name}_net]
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
