# Clock tree latency and skew

# Read the run from the environment
foreach name {CLOCK_DB CLOCK_MODE CLOCK_CORNER CLOCK_OUT THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_tree: $name is not set"
    }
}
set database $::env(CLOCK_DB)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set out_dir $::env(CLOCK_OUT)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {![string is integer -strict $::env(THREADS)]} {
    error "clock_tree: THREADS must be a whole number"
}
set_thread_count $::env(THREADS)

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set sdc_files [dict create func constraints/hfu_func.sdc shift constraints/hfu_shift.sdc]
set corner_codes [dict create ss SS tt TT ff FF]
if {![dict exists $sdc_files $mode]} {
    error "clock_tree: mode $mode is neither func nor shift"
}
if {![dict exists $corner_codes $corner]} {
    error "clock_tree: corner $corner is not ss, tt or ff"
}
if {![file exists $database]} {
    error "clock_tree: no database $database"
}
file mkdir $out_dir
set run_name ${mode}_${corner}
file delete -force $out_dir/$run_name.json $out_dir/$run_name.sinks

# Read the technology, the cells and the macros
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}

# Load one corner's Liberty alone
# With several corners in one session a clock's latency can take one corner's
# delay up to a point and another's after it.
set code [dict get $corner_codes $corner]
foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_${stamp}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

# Read the layout
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_def $database
}

# Read the mode's constraints behind a built tree
set ::clock_tree_built 1
read_sdc $project_dir/[dict get $sdc_files $mode]
set_propagated_clock [all_clocks]

# Remove the derates
# The figures are nominal latencies at the corner, so the 5% OCV derates of the
# SDC are taken off every path, the clock path included.
unset_timing_derate

# Classify a master once
# A register's clock pin is a register clock in Liberty, and a clock gate's is
# a clock pin that clocks no register of its own. Every clock pin of a macro
# is a sink, because a register file reads on one clock pin that Liberty
# gives no register of its own.
set master_kinds [dict create]
set port_flags [dict create]
set register_clock_ports [dict create]
proc master_kind {master} {
    global master_kinds port_flags register_clock_ports
    set name [$master getName]
    if {[dict exists $master_kinds $name]} {
        return [dict get $master_kinds $name]
    }
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set register_clock_ports $name {}
    if {$cell eq ""} {
        dict set master_kinds $name physical
        return physical
    }
    set clock_pins 0
    foreach port [get_lib_pins -of_objects $cell] {
        set flags [list [get_property $port is_clock] [get_property $port is_register_clock]]
        if {[$master isBlock]} {
            set flags [list [lindex $flags 0] [lindex $flags 0]]
        }
        dict set port_flags $name [get_property $port name] $flags
        incr clock_pins [lindex $flags 0]
        if {[lindex $flags 1]} {
            dict lappend register_clock_ports $name [get_property $port name]
        }
    }
    if {[$master isBlock]} {
        set kind macro
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind buffer
    } elseif {[llength [dict get $register_clock_ports $name]] > 0} {
        set kind register
    } elseif {$clock_pins > 0} {
        set kind gate
    } else {
        set kind logic
    }
    dict set master_kinds $name $kind
    return $kind
}

# Find the timing pin of a database pin
# The database keeps the brackets of a name escaped, so the name serves as an
# exact pattern.
proc timing_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        error "clock_tree: $name matches [llength $pins] timing pins"
    }
    return $pins
}

proc is_clock_input {iterm flag} {
    global port_flags
    set flags [dict get $port_flags [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
    return [lindex $flags [dict get {clock 0 register_clock 1} $flag]]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Walk each clock port's tree to its sinks
# The walk passes buffers, inverters, the clock muxes and the clock-gate
# outputs, so a domain is the set of sinks behind its own clock port whatever
# clock the mode puts on them.
proc trace_tree {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock_tree: no clock port $port"
    }
    set result [dict create sinks {} gates {} other {} nets {} logic {}]
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        dict lappend result nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [master_kind [$inst getMaster]]
            switch $kind {
                macro -
                register {
                    if {[is_clock_input $iterm register_clock]} {
                        dict lappend result sinks [list $kind $iterm]
                    } else {
                        dict lappend result other $iterm
                    }
                }
                gate {
                    if {[is_clock_input $iterm clock]} {
                        dict lappend result gates $iterm
                        lappend queue {*}[output_nets $inst]
                    } else {
                        dict lappend result other $iterm
                    }
                }
                buffer {
                    lappend queue {*}[output_nets $inst]
                }
                logic {
                    dict lappend result logic "[$inst getName] [[$inst getMaster] getName]"
                    lappend queue {*}[output_nets $inst]
                }
                physical {
                    error "clock_tree: $port reaches [$inst getName], a cell without timing"
                }
            }
        }
    }
    return $result
}

set domain_ports {clk_core clk_cfg clk_mem}
set trees [dict create]
foreach port $domain_ports {
    puts "clock_tree: tracing $port"
    dict set trees $port [trace_tree $port]
    puts [format "clock_tree: %s reaches %d sinks, %d clock gates, %d other pins, through %d logic cells" $port \
        [llength [dict get $trees $port sinks]] [llength [dict get $trees $port gates]] \
        [llength [dict get $trees $port other]] [llength [dict get $trees $port logic]]]
}

# Count the register and macro clock pins that no domain's tree reaches, or two do
set traced [dict create]
set listed_sinks 0
foreach port $domain_ports {
    foreach entry [dict get $trees $port sinks] {
        dict set traced [lindex $entry 1] 1
        incr listed_sinks
    }
}
set traced_sinks [dict size $traced]
set shared_sinks [expr {$listed_sinks - $traced_sinks}]
set design_sinks 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[master_kind [$inst getMaster]] in {register macro}} {
        incr design_sinks [llength [dict get $register_clock_ports [[$inst getMaster] getName]]]
    }
}
set untraced_sinks [expr {$design_sinks - $traced_sinks}]
puts "clock_tree: $design_sinks register and macro clock pins, $untraced_sinks outside the traced trees, $shared_sinks in two"

# Take wires from the SPEF, the routed layout or the placement
source $platform_dir/setRC.tcl
set tree_nets 0
set routed_nets 0
foreach port $domain_ports {
    foreach net [dict get $trees $port nets] {
        incr tree_nets
        if {[$net getWire] ne "NULL"} {
            incr routed_nets
        }
    }
}
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "read from $spef_file"
} elseif {$routed_nets == $tree_nets} {
    define_process_corner -ext_model_index 0 X
    source $::env(FLOW_HOOKS)
    extract_routed_wires $platform_dir/rcx_patterns.rules
    write_spef $out_dir/$run_name.spef
    read_spef $out_dir/$run_name.spef
    set parasitics "extracted with the platform's rules"
} elseif {$routed_nets == 0} {
    # Estimate clock wires on M5, where the tree is routed
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires at M5's resistance"
} else {
    error "clock_tree: $routed_nets of $tree_nets clock nets are routed, so neither extraction nor estimation fits"
}
puts "clock_tree: parasitics $parasitics"

# Time the design before reading arrivals
# Plain OpenROAD builds its timing graph only for a report.
report_worst_slack -max

# Measure every sink
# A sink's latency is the mean of its early and late arrival of the active
# edge. Every register and macro here takes the rising edge. An arrival
# beyond half the period would mean an inverted tree, which this does not
# handle, so it stops the run.
set period_of [dict create]
foreach clock [all_clocks] {
    dict set period_of [get_name $clock] [get_property $clock period]
}

proc sink_clock {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    return [lsort -unique $names]
}

set sink_file [open $out_dir/$run_name.sinks.new w]
puts $sink_file "# domain kind clock early_ps late_ps latency_ps pin"
set samples [dict create]
foreach port $domain_ports {
    set clock_name [expr {$mode eq "shift" ? "clk_tst" : $port}]
    set period [dict get $period_of $clock_name]
    dict set samples $port [dict create clock $clock_name unclocked 0 register {} macro {} gate {} \
        other [llength [dict get $trees $port other]] logic [lsort -unique [dict get $trees $port logic]]]
    foreach entry [concat [dict get $trees $port sinks] [lmap iterm [dict get $trees $port gates] {list gate $iterm}]] {
        lassign $entry kind iterm
        set pin [timing_pin $iterm]
        set name [get_full_name $pin]
        if {[sink_clock $pin] ne [list $clock_name]} {
            dict set samples $port unclocked [expr {[dict get $samples $port unclocked] + 1}]
            puts $sink_file [format "%s %s none - - - %s" $port $kind $name]
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set latency [expr {($early + $late) / 2.0}]
        if {$latency > $period / 2.0} {
            error [format "clock_tree: %s arrives %.1f ps after the edge, over half the %s period" $name $latency $clock_name]
        }
        puts $sink_file [format "%s %s %s %.2f %.2f %.2f %s" $port $kind $clock_name $early $late $latency $name]
        dict update samples $port sample {
            dict lappend sample $kind $latency
        }
    }
}
close $sink_file

# Add the tester clock over every domain in shift
if {$mode eq "shift"} {
    set merged [dict create clock clk_tst unclocked 0 register {} macro {} gate {} other 0 logic {}]
    foreach port $domain_ports {
        foreach field {unclocked other} {
            dict set merged $field [expr {[dict get $merged $field] + [dict get $samples $port $field]}]
        }
        foreach field {register macro gate logic} {
            dict set merged $field [concat [dict get $merged $field] [dict get $samples $port $field]]
        }
    }
    dict set samples clk_tst $merged
}

# Sum up each domain
# Skew and insertion count register and macro clock pins. Clock-gate pins
# sit inside the tree, so their range is given apart.
proc value_range {values} {
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [lindex $sorted end]]
}

set figures [dict create]
dict for {domain sample} $samples {
    set latencies [concat [dict get $sample register] [dict get $sample macro]]
    if {[llength $latencies] == 0} {
        error "clock_tree: $domain has no timed sinks"
    }
    set total 0.0
    foreach value $latencies {
        set total [expr {$total + $value}]
    }
    lassign [value_range $latencies] low high
    dict set figures $domain [dict create insertion_min $low insertion_max $high \
        insertion_mean [expr {$total / [llength $latencies]}] skew [expr {$high - $low}]]
    puts [format "clock_tree: %s %s on %s, insertion %.1f ps largest, %.1f ps mean, skew %.1f ps over %d registers and %d macros" \
        $run_name $domain [dict get $sample clock] $high [dict get $figures $domain insertion_mean] \
        [expr {$high - $low}] [llength [dict get $sample register]] [llength [dict get $sample macro]]]
}
set difference [expr {[dict get $figures clk_core insertion_mean] - [dict get $figures clk_cfg insertion_mean]}]
puts [format "clock_tree: %s mean insertion of clk_core less clk_cfg %.1f ps" $run_name $difference]

# Write the summary
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set json [open $out_dir/$run_name.json.new w]
puts $json "\{"
puts $json "  \"mode\": [json_string $mode],"
puts $json "  \"corner\": [json_string $corner],"
puts $json "  \"database\": [json_string $database],"
puts $json "  \"parasitics\": [json_string $parasitics],"
puts $json "  \"latency\": \"mean of early and late arrival of the rising edge at the pin, no derates, from the source edge\","
puts $json "  \"skew_over\": \"register and macro clock pins, with clock-gate pins given apart\","
puts $json "  \"sinks_file\": [json_string $run_name.sinks],"
puts $json "  \"domains\": \{"
set domains [dict keys $samples]
foreach domain $domains {
    set sample [dict get $samples $domain]
    set figure [dict get $figures $domain]
    puts $json "    [json_string $domain]: \{"
    puts $json "      \"clock\": [json_string [dict get $sample clock]],"
    foreach kind {register macro gate} {
        puts $json "      \"${kind}_count\": [llength [dict get $sample $kind]],"
    }
    puts $json "      \"unclocked_count\": [dict get $sample unclocked],"
    puts $json "      \"other_pins\": [dict get $sample other],"
    puts $json "      \"logic_cells\": \[[join [lmap cell [dict get $sample logic] {json_string $cell}] {, }]\],"
    foreach kind {register macro gate} {
        if {[llength [dict get $sample $kind]] > 0} {
            lassign [value_range [dict get $sample $kind]] low high
            puts $json [format "      \"%s_latency_ps\": \[%.2f, %.2f\]," $kind $low $high]
        }
    }
    puts $json [format "      \"insertion_min_ps\": %.2f," [dict get $figure insertion_min]]
    puts $json [format "      \"insertion_mean_ps\": %.2f," [dict get $figure insertion_mean]]
    puts $json [format "      \"insertion_max_ps\": %.2f," [dict get $figure insertion_max]]
    puts $json [format "      \"skew_ps\": %.2f" [dict get $figure skew]]
    puts $json "    \}[expr {$domain eq [lindex $domains end] ? {} : {,}}]"
}
puts $json "  \},"
puts $json "  \"untraced_sinks\": $untraced_sinks,"
puts $json "  \"shared_sinks\": $shared_sinks,"
puts $json [format "  \"core_cfg_insertion_ps\": %.2f" $difference]
puts $json "\}"
close $json

# Publish both files only when complete
file rename -force $out_dir/$run_name.sinks.new $out_dir/$run_name.sinks
file rename -force $out_dir/$run_name.json.new $out_dir/$run_name.json
puts "clock_tree: wrote $out_dir/$run_name.json"
