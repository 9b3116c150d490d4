# Read-back of the hand-off views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set view_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
set step $::env(VIEWS_CHECK_STEP)
set_thread_count $::env(THREADS)
file mkdir $check_dir
source [file join [file dirname [file normalize [info script]]] views_ports.tcl]

proc fail {message} {
    puts "views-check: FAIL $message"
    exit 1
}

# Stop unless a view is there and not empty
proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing or empty view $path"
    }
    return $path
}

# Port bits and declarations of the netlist's top module
# Only the header is read: the declarations end at the first wire or instance.
proc netlist_ports {path} {
    set handle [open [need $path]]
    set bits {}
    set declarations {}
    set names {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
            lappend declarations [string trim $line]
            lappend names $name
            if {$high eq ""} {
                dict set bits $name $direction
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set bits "$name\[$bit\]" $direction
                }
            }
            continue
        }
        if {[regexp {^\s*(wire|[A-Za-z_]\w*\s+[A-Za-z_\\])} $line] && [llength $declarations] > 0} {
            break
        }
    }
    close $handle
    if {[dict size $bits] == 0} {
        fail "$path declares no ports"
    }
    return [list $bits $declarations $names]
}

# Write a top that holds one instance of the block, port for port
proc write_wrapper {path declarations names} {
    set handle [open $path w]
    puts $handle "module hfu_top ([join $names {, }]);"
    foreach line $declarations {
        puts $handle "  $line"
    }
    puts $handle "  hfu u_hfu ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
    puts $handle "endmodule"
    close $handle
}

# Die box of the DEF in microns, from its header
proc def_die {path} {
    set handle [open [need $path]]
    set units ""
    set die ""
    while {[gets $handle line] >= 0} {
        regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
        if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
            set die [list $x0 $y0 $x1 $y1]
            break
        }
    }
    close $handle
    if {$units eq "" || $die eq ""} {
        fail "$path has no UNITS or DIEAREA line"
    }
    return [lmap value $die {expr {$value / double($units)}}]
}

# Supply points of the bump file, {net {{layer x y} ...}}
proc bump_points {path} {
    set handle [open [need $path]]
    set points {}
    set net ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net]} {
            continue
        }
        if {$net ne "" && [regexp {^\s*\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
            dict lappend points $net [list $layer $x $y]
        }
    }
    close $handle
    if {[dict size $points] == 0} {
        fail "$path lists no supply points"
    }
    return $points
}

# Sample port slacks of a report, {port {kind slack}}
proc read_slacks {path} {
    set handle [open [need $path]]
    set slacks {}
    while {[gets $handle line] >= 0} {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\S+)\s+(setup|hold)\s+(none|-?[0-9.]+)$} $line -> port kind slack]} {
            close $handle
            fail "unparsed line in $path: $line"
        }
        dict set slacks $port $kind $slack
    }
    close $handle
    return $slacks
}

set ports_path $view_dir/hfu.v
lassign [netlist_ports $ports_path] port_bits declarations port_names

switch $step {
    abstract {
        set lef [need $view_dir/hfu.lef]
        set handle [open $lef]
        set text [string trimright [read $handle]]
        close $handle
        if {![string match "*END LIBRARY" $text]} {
            fail "$lef does not end with END LIBRARY"
        }
        unset text

        # Read the abstract by the router
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        if {[catch {read_lef $lef} message]} {
            fail "the router cannot read $lef: $message"
        }
        set db [ord::get_db]
        set tech [$db getTech]
        set master [$db findMaster hfu]
        if {$master eq "NULL" || $master eq ""} {
            fail "$lef has no cell hfu"
        }
        if {[$master getType] ne "BLOCK"} {
            fail "hfu is of class [$master getType], not BLOCK"
        }
        set dbu [$tech getDbUnitsPerMicron]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]

        # Hold the size to the layout's die
        lassign [def_die $::env(VIEWS_DEF)] die_x0 die_y0 die_x1 die_y1
        if {abs($width - ($die_x1 - $die_x0)) > 0.001 || abs($height - ($die_y1 - $die_y0)) > 0.001} {
            fail [format "abstract is %.3f x %.3f um, the die %.3f x %.3f um" $width $height \
                [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
        }
        puts [format "views-check: abstract hfu %.3f x %.3f um, as the die" $width $height]

        # Check each signal pin against the netlist, and find its layer and edge
        set signal_pins {}
        set supply_pins {}
        foreach term [$master getMTerms] {
            set type [$term getSigType]
            if {$type in {POWER GROUND}} {
                dict set supply_pins [$term getName] $term
            } else {
                dict set signal_pins [$term getName] $term
            }
        }
        foreach name [dict keys $port_bits] {
            if {![dict exists $signal_pins $name]} {
                fail "netlist port $name has no pin in the abstract"
            }
        }
        foreach name [dict keys $signal_pins] {
            if {![dict exists $port_bits $name]} {
                fail "abstract pin $name is no port of the netlist"
            }
        }
        set tally {}
        set wrong_edge {}
        set allowed_layers {M4 M5 M6 M7}
        dict for {name term} $signal_pins {
            set edges {}
            set layers {}
            foreach mpin [$term getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [[$box getTechLayer] getName]
                    lappend layers $layer
                    if {$layer ni $allowed_layers} {
                        fail "pin $name is on $layer, outside $allowed_layers"
                    }
                    if {[$box xMin] <= 0} { lappend edges west }
                    if {[$box xMax] >= [$master getWidth]} { lappend edges east }
                    if {[$box yMin] <= 0} { lappend edges south }
                    if {[$box yMax] >= [$master getHeight]} { lappend edges north }
                }
            }
            set edges [lsort -unique $edges]
            if {[llength $edges] != 1} {
                fail "pin $name touches the edges '$edges'"
            }
            set edge [lindex $edges 0]
            foreach {pattern side} {h* north mem_* south cfg_* west} {
                if {[string match $pattern $name] && $edge ne $side} {
                    lappend wrong_edge "$name ($edge)"
                }
            }
            dict incr tally "$edge [lindex [lsort -unique $layers] 0]"
        }
        if {[llength $wrong_edge]} {
            fail "pins off their interface's edge: [lrange $wrong_edge 0 9]"
        }
        set report [open $check_dir/abstract.rpt w]
        puts $report "edge layer pins"
        foreach key [lsort [dict keys $tally]] {
            puts $report "$key [dict get $tally $key]"
            puts "views-check: pins on the $key: [dict get $tally $key]"
        }
        puts "views-check: [dict size $signal_pins] signal pins, as the netlist's ports, each on its edge"

        # Check the supply pins against the bump sites
        set points [bump_points $::env(VIEWS_BUMPS)]
        foreach {net use} {VDD POWER VSS GROUND} {
            if {![dict exists $supply_pins $net]} {
                fail "the abstract has no supply pin $net"
            }
            set term [dict get $supply_pins $net]
            if {[$term getSigType] ne $use} {
                fail "$net is [$term getSigType], not $use"
            }
            set boxes {}
            foreach mpin [$term getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            if {![dict exists $points $net]} {
                fail "the bump file has no sites of $net"
            }
            set missed 0
            foreach point [dict get $points $net] {
                lassign $point layer x y
                set x [expr {round($x * $dbu)}]
                set y [expr {round($y * $dbu)}]
                set found 0
                foreach box $boxes {
                    lassign $box box_layer x0 y0 x1 y1
                    if {$box_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        set found 1
                        break
                    }
                }
                if {!$found} {
                    incr missed
                }
            }
            if {$missed} {
                fail "$missed bump points of $net lie on no $net pin shape"
            }
            set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
            puts "views-check: $net pin of [llength $boxes] shapes on $layers holds all [llength [dict get $points $net]] bump points"
            puts $report "$net [llength $boxes] shapes on $layers, [llength [dict get $points $net]] bump points"
        }

        # Check that the obstructions cover the die on every signal routing layer
        set covered {}
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
                lappend covered [$layer getName]
            }
        }
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            if {$layer ni $covered} {
                fail "no obstruction covers the die on $layer"
            }
        }
        puts "views-check: obstructions cover the die on [lsort -unique $covered]"
        puts $report "obstructions [lsort -unique $covered]"
        close $report

        # Place one instance in an empty top
        set chip [odb::dbChip_create $db $tech]
        set top [odb::dbBlock_create $chip chip_top]
        set margin [expr {10 * $dbu}]
        $top setDieArea [odb::new_Rect 0 0 [expr {2 * $margin + [$master getWidth]}] [expr {2 * $margin + [$master getHeight]}]]
        set inst [odb::dbInst_create $top $master u_hfu]
        $inst setLocation $margin $margin
        $inst setPlacementStatus PLACED
        set box [$inst getBBox]
        if {[$box xMin] != $margin || [$box yMin] != $margin
                || [$box xMax] != $margin + [$master getWidth] || [$box yMax] != $margin + [$master getHeight]} {
            fail "the placed instance spans [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
        write_def $check_dir/chip_top.def
        puts "views-check: one instance placed in an empty top, $check_dir/chip_top.def"
    }

    model {
        set mode $::env(VIEWS_CHECK_MODE)
        set corner $::env(VIEWS_CHECK_CORNER)
        set name hfu_${mode}_${corner}

        # Read the model by the timer, in a top with one instance of it
        # The top is linked in the router's database, which takes the abstract as the instance's master.
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        read_lef [need $view_dir/hfu.lef]
        if {[catch {read_liberty [need $view_dir/$name.lib]} message]} {
            fail "the timer cannot read $name.lib: $message"
        }
        if {[llength [get_lib_cells */hfu]] != 1} {
            fail "$name.lib has no cell hfu"
        }
        set wrapper $check_dir/${name}_top.v
        write_wrapper $wrapper $declarations $port_names
        read_verilog $wrapper
        if {[catch {link_design hfu_top} message]} {
            fail "the top with $name.lib does not link: $message"
        }
        set missing {}
        foreach bit [dict keys $port_bits] {
            if {[llength [get_pins -quiet u_hfu/$bit]] != 1} {
                lappend missing $bit
            }
        }
        if {[llength $missing]} {
            fail "$name.lib lacks [llength $missing] pins of the netlist, such as [lrange $missing 0 4]"
        }

        # Take the written constraints that apply to the block's pins
        # Lines that name the block's own cells or pins, and lines that use what they set, do
        # not apply to a model, which has no inside.
        set sdc_path [need $view_dir/sdc/$name.sdc]
        set handle [open $sdc_path]
        set kept {}
        set skipped_names {}
        set skipped 0
        foreach line [split [read $handle] \n] {
            set inner 0
            if {[regexp {get_pins|get_cells|get_lib_cells|-hierarchical} $line]} {
                set inner 1
            }
            foreach variable $skipped_names {
                if {[string first "\$$variable" $line] >= 0} {
                    set inner 1
                }
            }
            if {$inner} {
                if {[regexp {^\s*set\s+(\w+)\s} $line -> variable]} {
                    lappend skipped_names $variable
                }
                incr skipped
                continue
            }
            lappend kept $line
        }
        close $handle
        set model_sdc $check_dir/${name}_top.sdc
        set handle [open $model_sdc w]
        puts $handle [join $kept \n]
        close $handle
        if {[catch {read_sdc $model_sdc} message]} {
            fail "the timer cannot read $sdc_path: $message"
        }
        puts "views-check: $name read with $sdc_path, $skipped lines on the block's inside left out"

        # Report a few arcs of the model
        set arcs [expr {$mode eq "func" ? {clk_core h0_drs_data[0] clk_mem mem_wr_take} : {clk_tst scan_out[0] clk_tst scan_in[0]}}]
        set report $check_dir/${name}.rpt
        file delete $report
        foreach {from to} $arcs {
            sta::redirect_file_append_begin $report
            report_edges -from [get_pins u_hfu/$from] -to [get_pins u_hfu/$to]
            sta::redirect_file_end
        }
        if {![file exists $report] || [file size $report] == 0} {
            fail "$name: the timer reports no arc of the model"
        }

        # Time the sample ports on the model and compare with the block's own timing
        report_port_slacks [dict get $sample_ports $mode] $check_dir/${name}_ports.rpt
        set block_slacks [read_slacks $view_dir/${name}_ports.rpt]
        set model_slacks [read_slacks $check_dir/${name}_ports.rpt]
        set tolerance $::env(VIEWS_CHECK_TOLERANCE)
        set worst 0.0
        set compared 0
        set handle [open $report a]
        puts $handle [format "%-20s %-6s %9s %9s %9s" port check block model difference]
        dict for {port kinds} $block_slacks {
            dict for {kind block} $kinds {
                if {![dict exists $model_slacks $port $kind]} {
                    close $handle
                    fail "$name: no model slack of $port $kind"
                }
                set model [dict get $model_slacks $port $kind]
                if {$block eq "none" || $model eq "none"} {
                    if {$block ne $model} {
                        close $handle
                        fail "$name: $port $kind is timed on one side only (block $block, model $model)"
                    }
                    puts $handle [format "%-20s %-6s %9s %9s %9s" $port $kind none none -]
                    continue
                }
                set difference [expr {$model - $block}]
                puts $handle [format "%-20s %-6s %9.1f %9.1f %+9.1f" $port $kind $block $model $difference]
                set worst [expr {max($worst, abs($difference))}]
                incr compared
            }
        }
        close $handle
        puts [format "views-check: %s, %d slacks compared, largest difference %.1f ps (allowed %s), in %s" \
            $name $compared $worst $tolerance $report]
        if {$compared == 0} {
            fail "$name: no sample port is timed"
        }
        if {$worst > $tolerance} {
            fail [format "%s differs from the block by %.1f ps at a sample port" $name $worst]
        }
    }

    default {
        fail "unknown step $step"
    }
}
