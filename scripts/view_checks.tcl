# Setup and hold arcs of a timing view, measured again with the constraints' derates.
#
# write_timing_model leaves set_timing_derate out of every arc. The partition's FF view of
# release 1.0 (run part-route-9) came out the same with the SDC's derates and with none:
# hold of scan_in[4] against scan_clk 26.3 ps. The view's delay arcs take the derates that
# the level above sets on the block's cell. Its setup and hold arcs take none, so the view
# lost the block's own on-chip variation on them. Flat timing of that scan path read 14.4 ps
# more hold than the view gave.
#
# These procedures measure each check arc of the written view in the same session: once
# without derates, which must give the written figure, and once with the SDC's derates,
# whose figure replaces it. A written figure that the measurement does not reproduce stops
# the view.
#
# The measurement needs its own port delays, and OpenSTA can neither replace nor unset an
# input delay set with -reference_pin. write_timing_model reads no port delays: the view of
# run part-route-9 came out byte for byte the same without them. So the constraints are read
# without port delays (view_checks::source_constraints).

namespace eval view_checks {
    # A written figure and its measurement without derates agree to the view's last digit.
    variable agreement_ps 0.01
    # The check arcs that the measurement covers
    variable check_types {hold_rising setup_rising}
}

# CONSTRAINTS
# Source each SDC with set_input_delay and set_output_delay doing nothing.
proc view_checks::source_constraints {paths} {
    rename ::set_input_delay ::view_checks_set_input_delay
    rename ::set_output_delay ::view_checks_set_output_delay
    proc ::set_input_delay {args} {}
    proc ::set_output_delay {args} {}
    set failed [catch {
        foreach path $paths {
            if {![file isfile $path]} {
                error "no SDC file $path"
            }
            uplevel #0 [list source $path]
        }
    } message options]
    rename ::set_input_delay ""
    rename ::set_output_delay ""
    rename ::view_checks_set_input_delay ::set_input_delay
    rename ::view_checks_set_output_delay ::set_output_delay
    if {$failed} {
        return -options $options $message
    }
}

# MEASUREMENT
# Clocks defined on an input port, as a dict from clock name to port name. The view relates
# its checks to the port.
proc view_checks::port_clocks {} {
    set input_names {}
    foreach port [all_inputs] {
        lappend input_names [get_full_name $port]
    }
    set clocks {}
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        if {[llength $sources] != 1} {
            continue
        }
        set source [get_full_name [lindex $sources 0]]
        if {$source in $input_names} {
            dict set clocks [get_name $clock] $source
        }
    }
    return $clocks
}

# Inputs that carry data: every input that no clock is defined on
proc view_checks::data_inputs {clock_ports} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend inputs $port
        }
    }
    return $inputs
}

# A slack property as a number, or "" where no path ends (OpenSTA gives a huge figure)
proc view_checks::slack {port property} {
    set value [get_property $port $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

# One pass: for each clock on a port and each data input, the hold and setup figures that a
# view would carry, as a dict from "input clock_port" to {hold_rise hold_fall setup_rise
# setup_fall}. Each input is launched at the clock's own edge with no uncertainty, so that
# hold = -(hold slack) and setup = period - (setup slack). The caller has made every pair of
# clocks false, so that each pass sees its own clock's captures only.
proc view_checks::measure_pass {clocks inputs} {
    set figures {}
    dict for {clock port} $clocks {
        set_input_delay 0 -clock [get_clocks $clock] $inputs
        set period [get_property [get_clocks $clock] period]
        foreach input $inputs {
            set hold_rise [slack $input slack_min_rise]
            set hold_fall [slack $input slack_min_fall]
            set setup_rise [slack $input slack_max_rise]
            set setup_fall [slack $input slack_max_fall]
            set entry {}
            foreach value [list $hold_rise $hold_fall] {
                lappend entry [expr {$value eq "" ? "" : -$value}]
            }
            foreach value [list $setup_rise $setup_fall] {
                lappend entry [expr {$value eq "" ? "" : $period - $value}]
            }
            dict set figures "[get_full_name $input] $port" $entry
        }
    }
    return $figures
}

# Both passes, after the view is written: returns {plain derated}. The session's constraints
# are changed for good (clock pairs false, no uncertainty, port delays, no derates).
proc view_checks::measure {} {
    set clocks [port_clocks]
    if {[dict size $clocks] == 0} {
        error "view_checks: no clock is defined on an input port"
    }
    set inputs [data_inputs [dict values $clocks]]
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            if {[get_name $launch] ne [get_name $capture]} {
                set_false_path -from $launch -to $capture
            }
        }
    }
    set_clock_uncertainty 0 [all_clocks]
    set derated [measure_pass $clocks $inputs]
    unset_timing_derate
    set plain [measure_pass $clocks $inputs]
    return [list $plain $derated]
}

# REWRITING THE VIEW
# The figure of one arc and edge from a measurement dict, or "" if none
proc view_checks::figure {figures pin port type edge} {
    set key "$pin $port"
    if {![dict exists $figures $key]} {
        return ""
    }
    set index [dict get {hold_rising,rise 0 hold_rising,fall 1 setup_rising,rise 2 setup_rising,fall 3} \
        $type,$edge]
    return [lindex [dict get $figures $key] $index]
}

# Rewrite the text of a view written by write_timing_model. Each scalar value of a hold or
# setup arc must equal its plain measurement; it is replaced by the derated one. An input in
# bounded, whose paths end under a set_max_delay, has figures of that bound rather than of a
# clock edge: where its value does not match, it is kept as written and listed. Returns
# {text values kept smallest_change_ps largest_change_ps}. Any other arc that can't be read,
# or that the plain measurement misses or does not reproduce, is an error.
proc view_checks::rewrite_text {text plain derated bounded} {
    variable agreement_ps
    variable check_types
    if {![regexp {^library\s*\(} $text]} {
        error "view_checks: the view does not open with its library line"
    }
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        error "view_checks: the view's time unit is not 1ps"
    }
    set pin ""
    set related ""
    set type ""
    set edge ""
    set values 0
    set largest ""
    set smallest ""
    set faults {}
    set kept {}
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set related ""
            set type ""
            set edge ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
            if {[string match *_rising $type] || [string match *_falling $type]} {
                if {$type ni $check_types && ![string match *clock_tree_path $type]} {
                    error "view_checks: $pin has a $type arc against $related, which is not measured"
                }
            }
        } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
            if {$type in $check_types && $template ne "scalar"} {
                error "view_checks: $pin $type against $related is a table ($template), not a scalar"
            }
        } elseif {$type in $check_types && $edge ne "" && [regexp {^(\s*)values\("([^"]+)"\);\s*$} $line -> indent written]} {
            set expected [figure $plain $pin $related $type $edge]
            set replacement [figure $derated $pin $related $type $edge]
            if {![string is double -strict $written]} {
                error "view_checks: $pin $type $edge against $related: unreadable value $written"
            }
            set matched [expr {$expected ne "" && $replacement ne ""
                && abs($expected - $written) <= $agreement_ps}]
            if {!$matched && $pin in $bounded} {
                lappend kept "$pin $type $edge against $related ($written ps)"
            } elseif {$expected eq "" || $replacement eq ""} {
                lappend faults "$pin $type $edge against $related: no measured path"
            } elseif {!$matched} {
                lappend faults "$pin $type $edge against $related: written $written ps, measured [format %.5f $expected] ps"
            } else {
                set change [expr {$replacement - $written}]
                if {$largest eq "" || $change > $largest} {
                    set largest $change
                }
                if {$smallest eq "" || $change < $smallest} {
                    set smallest $change
                }
                set line "${indent}values(\"[format %.5f $replacement]\");"
                incr values
            }
            set edge ""
        }
        lappend lines $line
    }
    if {[llength $faults] > 0} {
        error "view_checks: [llength $faults] check values do not match their measurement without derates, first: [lindex $faults 0]"
    }
    if {$values == 0} {
        error "view_checks: the view has no setup or hold arc"
    }
    # The note goes after the library line, which the view's first line opens.
    set header "/* Setup and hold arcs: measured again with the constraints' derates by scripts/view_checks.tcl */"
    set lines [linsert $lines 1 $header]
    return [list [join $lines "\n"] $values $kept $smallest $largest]
}

# Measure and rewrite the view at path, and log what changed. bounded lists the inputs whose
# paths end under a set_max_delay.
proc view_checks::rewrite {path bounded} {
    lassign [measure] plain derated
    set channel [open $path r]
    set text [read $channel]
    close $channel
    lassign [rewrite_text $text $plain $derated $bounded] text values kept smallest largest
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "view_checks: $values setup and hold values of $path measured again with the derates;\
        changes from [format %+.1f $smallest] to [format %+.1f $largest] ps"
    puts "view_checks: [llength $kept] values kept as written, under a set_max_delay:"
    foreach item $kept {
        puts "view_checks:   $item"
    }
}
