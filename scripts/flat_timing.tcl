source [file join [file dirname [info script]] report_util.tcl]

namespace eval flat {
    variable partitions {u_part0 u_part1 u_part2 u_part3}
    variable macros {fakeram7_64x256 fakeregfile_128x64}
    # the architecture, Budgets
    variable core_skew 100.0        ;# ps, across both levels
    variable core_insertion 600.0   ;# ps, from the top pin
    variable lane_skew 80.0         ;# ps, each lane clock
    variable lane_insertion 350.0   ;# ps, from the partition pin
    variable misses {}
    variable summary {}
    variable class_order {
        "top to partition" "partition to top" "partition to partition" "inside a partition"
        "inside the top" "input to partition" "input to top" "partition to output" "top to output"
        "input to output"
    }
}

# Progress in the log, with the seconds since the start
proc flat::stage {name} {
    puts "flat_timing: $name at [expr {[clock seconds] - $::started}] s"
}

# INPUTS
proc flat::corner {} {
    set corner [report::required_env DSK_CORNER]
    if {$corner ni {SS TT FF}} {
        error "DSK_CORNER is $corner, not SS, TT or FF"
    }
    return $corner
}

proc flat::mode {} {
    set mode [report::required_env SIGNOFF_MODE]
    if {$mode ni {func shift}} {
        error "SIGNOFF_MODE is $mode, not func or shift"
    }
    return $mode
}

# signoff names each extraction CORNER.spef, so a file of another corner is refused.
proc flat::corner_spef {name corner} {
    set path [report::required_file $name]
    if {[file rootname [file tail $path]] ne $corner} {
        error "$name: $path is not the $corner extraction"
    }
    return $path
}

proc flat::library_files {corner} {
    set files [report::library_files $corner]
    lappend files $report::platform/lib/NLDM/fakeram7_64x256.lib
    foreach path $files {
        if {![file isfile $path]} {
            error "no Liberty file $path"
        }
    }
    return $files
}

# Runs a command with its messages captured, then prints them. Any warning fails the run,
# except those that match a pattern of the list "expected".
proc flat::checked {what command {expected {}}} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    if {$text ne ""} {
        puts -nonewline $text
    }
    if {$failed} {
        error "$what: $message"
    }
    set warnings {}
    foreach line [split $text "\n"] {
        if {![regexp {^(Warning|Error)} $line]} {
            continue
        }
        set known 0
        foreach pattern $expected {
            if {[regexp -- $pattern $line]} {
                set known 1
            }
        }
        if {!$known} {
            lappend warnings $line
        }
    }
    if {[llength $warnings]} {
        error "$what: [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }
}

# LINK
# The partition enters as its netlist, so its cells are timed with the top's.
proc flat::link {part_netlist top_netlist} {
    variable partitions
    checked "read_verilog $part_netlist" [list read_verilog $part_netlist]
    checked "read_verilog $top_netlist" [list read_verilog $top_netlist]
    checked "link_design dsk_top" {link_design dsk_top}
    foreach instance $partitions {
        set cell [get_cells -quiet $instance]
        if {![llength $cell] || [get_property $cell ref_name] ne "dsk_part" || ![get_property $cell is_hierarchical]} {
            error "link: $instance is not an instance of the dsk_part netlist"
        }
    }
}

# PARASITICS
# The top comes first: reading a net of the top replaces its parasitics, and each partition
# then adds its own side of the nets that cross its pins.
proc flat::read_parasitics {top_spef part_spef} {
    variable partitions
    if {$top_spef ne ""} {
        checked "read_spef $top_spef" [list read_spef $top_spef]
    }
    foreach instance $partitions {
        checked "read_spef -path $instance $part_spef" [list read_spef -path $instance $part_spef]
    }
}

proc flat::partition_of {name} {
    if {[regexp {^(u_part[0-3])/} $name -> instance]} {
        return $instance
    }
    return ""
}

# {unannotated {driver ...} partial {driver {load ...}}} from report_parasitic_annotation
proc flat::annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set unannotated {}
    set partial {}
    set counts {}
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*$} $line]} {
            continue
        }
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set section unannotated
            dict set counts unannotated $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set section partial
            dict set counts partial $count
        } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
            lappend unannotated $driver
        } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
            dict set partial $driver {}
        } elseif {$section eq "partial" && [dict size $partial] && [regexp {^  (\S+)$} $line -> load]} {
            dict lappend partial $driver $load
        } else {
            error "report_parasitic_annotation: unparsed line '$line'"
        }
    }
    if {[dict size $counts] != 2} {
        error "report_parasitic_annotation gave no counts"
    }
    if {[llength $unannotated] != [dict get $counts unannotated] || [dict size $partial] != [dict get $counts partial]} {
        error "report_parasitic_annotation: its lists do not match its counts"
    }
    return [list unannotated $unannotated partial $partial]
}

# A driver without a load, such as an unused input port, needs no parasitics: its vertex
# in the timing graph has no edge out.
proc flat::loaded {driver} {
    if {[string match */* $driver]} {
        set pin [get_pins $driver]
    } else {
        set pin [sta::get_port_pin [get_ports $driver]]
    }
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        set any [$edges has_next]
        $edges finish
        if {$any} {
            return 1
        }
    }
    return 0
}

# With the top's SPEF every loaded driver must be annotated. Without it, the top's nets have
# none, and a net that crosses a partition pin keeps only the partition's side.
proc flat::check_annotation {top_extracted} {
    set found [annotation]
    set bare 0
    foreach driver [dict get $found unannotated] {
        if {($top_extracted || [partition_of $driver] ne "") && [loaded $driver]} {
            error "parasitics: $driver has loads and no parasitics, so a SPEF was read only in part or is of another netlist"
        }
        incr bare
    }
    set partial [dict get $found partial]
    if {$top_extracted && [dict size $partial]} {
        set driver [lindex [dict keys $partial] 0]
        error "parasitics: [dict size $partial] drivers with loads outside their parasitics, the first $driver to [lindex [dict get $partial $driver] 0]"
    }
    dict for {driver loads} $partial {
        set instance [partition_of $driver]
        foreach load $loads {
            if {$instance ne "" && [partition_of $load] eq $instance} {
                error "parasitics: $driver leaves its partition's load $load without parasitics"
            }
        }
    }
    return [list $bare [dict size $partial]]
}

# CONSTRAINTS
# One section of a constraint file, from its capitals heading to the next one
proc flat::sdc_section {path heading} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set start [lsearch -exact $lines "# $heading"]
    if {$start < 0} {
        error "$path has no section $heading"
    }
    set section {}
    foreach line [lrange $lines [expr {$start + 1}] end] {
        if {[regexp {^# [A-Z][A-Z ]+$} $line]} {
            break
        }
        lappend section $line
    }
    return [join $section "\n"]
}

proc flat::under_instance {instance script} {
    current_instance $instance
    set failed [catch {namespace eval ::flat::partition $script} message]
    current_instance
    if {$failed} {
        error $message
    }
}

# The top's constraints hold each partition's unused clock pin at 0 (scan_clk in func,
# core_clk in shift), since the view does not model the partition's own clock muxes. Flat,
# both pins hang on one net of the top's core tree, and the constant stopped the clock inside
# the partitions (a register of u_part0 with no clock arrival). The constant goes. In its
# place the mode's clock stops at the cells that the unused pin reaches inside the partition.
# Released alone, the pin let core_clk through the lane clock muxes' scan inputs in func: the
# lane registers then counted as core_clk sinks at their lane clock's arrival, 100 ps from
# the top pin, and the core clock's skew across levels read 465 ps.
proc flat::unused_pin_loads {instance pin_name} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$pin_name]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
            lappend loads $pin
        }
    }
    if {![llength $loads]} {
        error "constraints: $instance/$pin_name reaches no cell inside the partition"
    }
    return $loads
}

proc flat::release_partition_clock_pins {} {
    variable partitions
    set pin_name [expr {[mode] eq "func" ? "scan_clk" : "core_clk"}]
    set clock_name [expr {[mode] eq "func" ? "core_clk" : "scan_clk"}]
    foreach instance $partitions {
        checked "unset_case_analysis $instance/$pin_name" \
            [list unset_case_analysis [get_pins $instance/$pin_name]]
        set loads [unused_pin_loads $instance $pin_name]
        checked "set_sense -stop_propagation $clock_name at $instance/$pin_name's loads" \
            [list set_sense -type clock -stop_propagation -clocks [get_clocks $clock_name] $loads]
    }
}

# The top's own constraints time each partition as its Liberty view, whose arcs already hold
# the partition's crossing bounds. Flat, those paths are open again, so the partition's
# CROSSINGS section is read once for each instance, its names taken inside that instance.
proc flat::read_constraints {top_sdcs part_sdc} {
    variable partitions
    set ::clock_tree_built 1
    # The top's bound on rst_n to the partition pins is its share of the 800 ps bound. Flat,
    # those pins are hierarchical and no endpoint: the bound drops out, and the 800 ps bound
    # from the port times the whole path into each partition's synchronisers.
    set partition_reset_pins {^Warning 1551: .* line [0-9]+, 'u_part[0-3]/rst_n' is not a valid endpoint\.$}
    foreach top_sdc $top_sdcs {
        checked "read_sdc $top_sdc" [list read_sdc $top_sdc] [list $partition_reset_pins]
    }
    release_partition_clock_pins
    set crossings [sdc_section $part_sdc CROSSINGS]
    foreach instance $partitions {
        checked "$part_sdc, CROSSINGS in $instance" [list flat::under_instance $instance $crossings]
    }

    # The lane buffer has a typical view only: 10% each way, as in the partition's constraints.
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# PATHS
proc flat::level {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set instance [partition_of [get_full_name $pin]]
    return [expr {$instance eq "" ? "top" : $instance}]
}

proc flat::path_class {from to} {
    set from_kind [expr {[string match u_part* $from] ? "partition" : $from}]
    set to_kind [expr {[string match u_part* $to] ? "partition" : $to}]
    switch -- $from_kind,$to_kind {
        partition,partition { return [expr {$from eq $to ? "inside a partition" : "partition to partition"}] }
        top,partition { return "top to partition" }
        partition,top { return "partition to top" }
        top,top { return "inside the top" }
        port,partition { return "input to partition" }
        port,top { return "input to top" }
        partition,port { return "partition to output" }
        top,port { return "top to output" }
        port,port { return "input to output" }
    }
    error "no path class for $from to $to"
}

proc flat::clock_name {clock} {
    return [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
}

# {slack class launch capture start end}, one for the worst path into each endpoint, worst
# first. Without a -through, an endpoint counts in the class of its own worst path.
proc flat::endpoint_paths {delay args} {
    set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 100000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack]
    set rows {}
    foreach end $ends {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        lappend rows [list [get_property $end slack] [path_class [level $start] [level $finish]] \
            [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
            [get_full_name $start] [get_full_name $finish]]
    }
    return $rows
}

# The sixteen lane clocks share a row
proc flat::clock_pair {launch capture} {
    return [regsub -all {lane_clk[0-9]+} "$launch -> $capture" {lane_clk*}]
}

# {class {pair {count failing worst_row}}}
proc flat::classes {rows} {
    set table {}
    foreach row $rows {
        lassign $row slack class launch capture
        set pair [clock_pair $launch $capture]
        if {![dict exists $table $class $pair]} {
            dict set table $class $pair [list 0 0 $row]
        }
        lassign [dict get $table $class $pair] count failing worst
        incr count
        if {$slack < 0} {
            incr failing
        }
        dict set table $class $pair [list $count $failing $worst]
    }
    return $table
}

proc flat::failing_endpoints {rows} {
    set ends {}
    foreach row $rows {
        if {[lindex $row 0] < 0} {
            dict set ends [lindex $row 5] 1
        }
    }
    return [dict size $ends]
}

proc flat::verdict {failing} {
    return [expr {$failing ? "FAIL" : "PASS"}]
}

proc flat::report_classes {title table} {
    variable class_order
    report::line ""
    report::line $title
    report::line [format "%-4s %-22s %-22s %6s %7s %9s  %s" "" class clocks ends failing "slack ps" "worst path"]
    foreach class $class_order {
        if {![dict exists $table $class]} {
            continue
        }
        set pairs [dict get $table $class]
        set entries [lmap pair [dict keys $pairs] { list $pair [dict get $pairs $pair] }]
        foreach entry [lsort -real -index {1 2 0} $entries] {
            lassign $entry pair counts
            lassign $counts count failing worst
            lassign $worst slack - - - start finish
            report::line [format "%-4s %-22s %-22s %6d %7d %9.1f  %s -> %s" [verdict $failing] \
                $class $pair $count $failing $slack $start $finish]
        }
    }
}

# Every endpoint, each in the class of its own worst path
proc flat::report_endpoints {name delay} {
    variable misses
    set rows [endpoint_paths $delay]
    if {![llength $rows]} {
        error "no constrained path for $name"
    }
    set table [classes $rows]
    report_classes "[string toupper $name], EVERY ENDPOINT BY ITS WORST PATH" $table
    set failing [failing_endpoints $rows]
    if {$failing} {
        lappend misses "$name: $failing endpoints"
    }
    return [list [lindex $rows 0] $failing $table]
}

# Data pins of the partitions in one direction. Clocks are left out, and so are test_mode and
# scan_en, which case analysis holds in both modes. A search through test_mode, the select of
# the clock muxes, did not end in mode shift.
proc flat::boundary_pins {direction} {
    variable partitions
    set pins {}
    foreach instance $partitions {
        foreach pin [get_pins $instance/*] {
            set port [lindex [split [get_full_name $pin] /] end]
            if {[get_property $pin direction] eq $direction
                    && ![regexp {^(core_clk|scan_clk|lane_clk[0-3]|test_mode|scan_en)$} $port]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# The worst path through a partition pin into each endpoint, so that a path across the
# boundary counts even where a worse one ends on the same register. A path between two
# partitions passes both searches and counts once.
proc flat::report_boundary {name delay} {
    set rows {}
    foreach direction {input output} {
        lappend rows {*}[endpoint_paths $delay -through [boundary_pins $direction]]
    }
    set unique {}
    foreach row [lsort -real -index 0 $rows] {
        set key [list [lindex $row 1] [lindex $row 5]]
        if {![dict exists $unique $key]} {
            dict set unique $key $row
        }
    }
    set table [classes [dict values $unique]]
    report_classes "[string toupper $name], THROUGH THE PARTITION PINS" $table
    return $table
}

# The worst of a class over its clock pairs
proc flat::class_worst {table class} {
    if {![dict exists $table $class]} {
        return ""
    }
    set worst ""
    dict for {pair counts} [dict get $table $class] {
        set row [lindex $counts 2]
        if {$worst eq "" || [lindex $row 0] < [lindex $worst 0]} {
            set worst $row
        }
    }
    return $worst
}

# The worst path of each class in full. The ends are held by name: each search frees the
# path ends of the one before.
proc flat::report_details {delay table path} {
    variable class_order
    foreach class $class_order {
        set worst [class_worst $table $class]
        if {$worst eq ""} {
            continue
        }
        lassign $worst slack - launch capture start finish
        set channel [open $path a]
        puts $channel "\nWorst [expr {$delay eq "max" ? "setup" : "hold"}] path, $class ($launch -> $capture)"
        close $channel
        report_checks -path_delay $delay -from [pin_or_port $start] -to [pin_or_port $finish] \
            -format full_clock_expanded -digits 1 -fields {slew cap fanout} >> $path
    }
}

proc flat::pin_or_port {name} {
    return [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
}

# CLOCKS
# {early late} in ps, rising edge, from the clock's port
proc flat::arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "clocks: [get_full_name $pin] has no clock arrival"
    }
    return [list $early $late]
}

proc flat::middle {arrival} {
    return [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
}

# {level {kind {pin {early late}}}} for every clock pin that the clock reaches, kind register
# or macro
proc flat::sinks {clock} {
    variable macros
    if {![llength [get_clocks -quiet $clock]]} {
        error "clocks: the constraints define no clock $clock"
    }
    set sinks {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        # A pin's arrival property counts every clock that reaches it, so a sink must take
        # this clock alone.
        set names [lsort -unique [lmap taken [get_property $pin clocks] { get_name $taken }]]
        if {$names ne [list $clock]} {
            error "clocks: [get_full_name $pin] takes [join $names {, }], not $clock alone"
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set kind [expr {$cell in $macros ? "macro" : "register"}]
        dict set sinks [level $pin] $kind [get_full_name $pin] [arrival $pin]
    }
    if {![dict size $sinks]} {
        error "clocks: $clock reaches no register"
    }
    return $sinks
}

# {early late} where the clock enters a partition: its arrival at the cells that the
# partition's own net of that pin reaches
proc flat::pin_arrival {instance port} {
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
            lappend arrivals [arrival $pin]
        }
    }
    if {![llength $arrivals]} {
        error "clocks: $instance/$port reaches no cell inside the partition"
    }
    set early [tcl::mathfunc::min {*}[lmap arrival $arrivals { lindex $arrival 0 }]]
    set late [tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival 1 }]]
    return [list $early $late]
}

# {count earliest latest mean skew insertion} of a set of {early late}, or of the arrivals
# less a pin's, each midway between early and late
proc flat::spread {arrivals {from {0 0}}} {
    set middles [lmap arrival $arrivals { expr {[middle $arrival] - [middle $from]} }]
    set first [tcl::mathfunc::min {*}$middles]
    set last [tcl::mathfunc::max {*}$middles]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set insertion [expr {[tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival 1 }]] - [lindex $from 1]}]
    return [list [llength $middles] $first $last $mean [expr {$last - $first}] $insertion]
}

proc flat::spread_line {label spread} {
    lassign $spread count first last mean skew insertion
    report::line [format "  %-26s %6d %9.1f %9.1f %9.1f %7.1f %9.1f" $label $count $first $last $mean $skew $insertion]
}

proc flat::report_core_clock {} {
    variable partitions
    variable core_skew
    variable core_insertion
    variable misses
    variable summary
    set sinks [sinks core_clk]
    report::line ""
    report::line "CORE CLOCK"
    report::line "Arrivals in ps from the top's core_clk pin, rising edge, with the derates. A sink's arrival is"
    report::line "midway between early and late, and insertion is the latest late arrival. Skew is judged on the"
    report::line "registers of both levels. The SRAMs and lane buffers are listed apart: the partition clocks its"
    report::line "lane buffers early on purpose, for the hold of their inputs. A partition's own share counts from"
    report::line "its pin, taken as the arrival at the first cell inside."
    report::line [format "  %-26s %6s %9s %9s %9s %7s %9s" sinks count earliest latest mean skew insertion]
    set registers {}
    set everything {}
    set own_means {}
    set own_insertion 0.0
    foreach level [concat top $partitions] {
        if {![dict exists $sinks $level register]} {
            error "clocks: core_clk reaches no register in $level"
        }
        set pin {0 0}
        if {$level ne "top"} {
            set pin [pin_arrival $level core_clk]
            report::line [format "  %-26s %6s %9.1f %9.1f   early and late" "$level pin" "" {*}$pin]
        }
        foreach kind {register macro} {
            if {![dict exists $sinks $level $kind]} {
                continue
            }
            set label [expr {$kind eq "register" ? "registers" : ($level eq "top" ? "SRAMs" : "lane buffers")}]
            set arrivals [dict values [dict get $sinks $level $kind]]
            spread_line "$level $label" [spread $arrivals]
            if {$level ne "top"} {
                set own [spread $arrivals $pin]
                spread_line "$level $label, own" $own
                set own_insertion [expr {max($own_insertion, [lindex $own 5])}]
                if {$kind eq "register"} {
                    lappend own_means [lindex $own 3]
                }
            }
            if {$kind eq "register"} {
                lappend registers {*}$arrivals
            }
            lappend everything {*}$arrivals
        }
    }
    set all_registers [spread $registers]
    set all_sinks [spread $everything]
    spread_line "all registers" $all_registers
    spread_line "all sinks" $all_sinks

    # LEVELS
    set skew [lindex $all_registers 4]
    set insertion [lindex $all_sinks 5]
    set top_mean [lindex [spread [dict values [dict get $sinks top register]]] 3]
    set partition_registers {}
    foreach instance $partitions {
        lappend partition_registers {*}[dict values [dict get $sinks $instance register]]
    }
    set offset [expr {[lindex [spread $partition_registers] 3] - $top_mean}]
    set skew_passed [expr {$skew <= $core_skew}]
    set insertion_passed [expr {$insertion <= $core_insertion}]
    report::line [format "%-4s core_clk skew %.1f ps over the registers of both levels, limit %.0f ps" \
        [verdict [expr {!$skew_passed}]] $skew $core_skew]
    report::line [format "%-4s core_clk insertion %.1f ps from the top pin, limit %.0f ps" \
        [verdict [expr {!$insertion_passed}]] $insertion $core_insertion]
    report::line [format "     The partitions' registers are on average %+.1f ps from the top's." $offset]
    report::line [format "Limits (the architecture, Budgets): skew %.0f ps across both levels, insertion %.0f ps from the top pin." \
        $core_skew $core_insertion]
    if {!$skew_passed} {
        lappend misses "core_clk skew"
    }
    if {!$insertion_passed} {
        lappend misses "core_clk insertion"
    }
    lappend summary [format "  %-26s %9.1f ps  limit %.0f ps, registers of both levels" "core_clk skew" $skew $core_skew]
    lappend summary [format "  %-26s %9.1f ps  limit %.0f ps, latest sink from the top pin" "core_clk insertion" \
        $insertion $core_insertion]
    lappend summary [format "  %-26s %+9.1f ps  mean of the partitions' registers less the top's" "core_clk between levels" $offset]
    lappend summary [format "  %-26s %9.1f ps  to %.1f ps, mean of each partition's registers from its pin; insertion %.1f ps" \
        "core_clk own share" [tcl::mathfunc::min {*}$own_means] [tcl::mathfunc::max {*}$own_means] $own_insertion]
}

proc flat::report_lane_clocks {} {
    variable lane_skew
    variable lane_insertion
    variable misses
    variable summary
    report::line ""
    report::line "LANE CLOCKS"
    report::line "Arrivals in ps from the top's lane_clk pin, rising edge, with the derates, each midway between"
    report::line "early and late. The top's part is the late arrival at the partition's first cell on that pin."
    report::line "Skew is judged on the registers; insertion on every sink, lane buffer too, from the partition pin."
    report::line [format "%-4s %-11s %-8s %5s %8s %9s %9s %7s %9s %9s" "" clock partition regs "top part" \
        earliest latest skew insertion "from pin"]
    set worst_skew {0 ""}
    set worst_insertion {0 ""}
    set top_part 0.0
    for {set lane 0} {$lane < 16} {incr lane} {
        set clock lane_clk$lane
        set instance u_part[expr {$lane / 4}]
        set sinks [sinks $clock]
        if {[dict keys $sinks] ne [list $instance]} {
            error "clocks: $clock reaches [dict keys $sinks], not $instance alone"
        }
        set pin [pin_arrival $instance lane_clk[expr {$lane % 4}]]
        set registers [spread [dict values [dict get $sinks $instance register]]]
        set everything $registers
        if {[dict exists $sinks $instance macro]} {
            set everything [spread [concat [dict values [dict get $sinks $instance register]] \
                [dict values [dict get $sinks $instance macro]]]]
        }
        lassign $registers count first last mean skew
        set insertion [lindex $everything 5]
        set from_pin [expr {$insertion - [lindex $pin 1]}]
        set passed [expr {$skew <= $lane_skew && $from_pin <= $lane_insertion}]
        if {!$passed} {
            lappend misses "$clock skew or insertion"
        }
        report::line [format "%-4s %-11s %-8s %5d %8.1f %9.1f %9.1f %7.1f %9.1f %9.1f" [verdict [expr {!$passed}]] \
            $clock $instance $count [lindex $pin 1] $first $last $skew $insertion $from_pin]
        if {$skew > [lindex $worst_skew 0]} {
            set worst_skew [list $skew $clock]
        }
        if {$from_pin > [lindex $worst_insertion 0]} {
            set worst_insertion [list $from_pin $clock]
        }
        set top_part [expr {max($top_part, [lindex $pin 1])}]
    }
    report::line [format "Limits (the architecture, Budgets): skew %.0f ps, insertion %.0f ps from the partition pin." \
        $lane_skew $lane_insertion]
    lappend summary [format "  %-26s %9.1f ps  limit %.0f ps (%s)" "lane_clk skew, worst" [lindex $worst_skew 0] \
        $lane_skew [lindex $worst_skew 1]]
    lappend summary [format "  %-26s %9.1f ps  limit %.0f ps from the partition pin (%s); top part up to %.1f ps" \
        "lane_clk insertion, worst" [lindex $worst_insertion 0] $lane_insertion [lindex $worst_insertion 1] $top_part]
}

# SESSION
# This runs in sta, which links the two netlists without LEF. Its SPEF reader joins each
# partition's side of a net that crosses a partition pin to the top's side.
set started [clock seconds]
set corner [flat::corner]
set mode [flat::mode]
set report_path [report::required_env DSK_REPORT]
set detail [file rootname $report_path]_paths.rpt
file delete $report_path $detail
set part_netlist [report::required_file DSK_PART_NETLIST]
set top_netlist [report::required_file DSK_TOP_NETLIST]
set part_spef [flat::corner_spef DSK_PART_SPEF $corner]
# The top's constraints: dsk_top.sdc, and in shift also shift.sdc, as sign-off reads them
set top_sdc {}
foreach path [report::required_env DSK_TOP_SDC] {
    if {![file isfile $path]} {
        error "DSK_TOP_SDC: no file $path"
    }
    lappend top_sdc $path
}
set part_sdc [report::required_file DSK_PART_SDC]

# A placed top has no extraction yet. Only a development run may time it so.
set unextracted [expr {[info exists ::env(DSK_TOP_WITHOUT_SPEF)] && $::env(DSK_TOP_WITHOUT_SPEF) eq "1"}]
if {$unextracted} {
    if {[info exists ::env(DSK_TOP_SPEF)] && $::env(DSK_TOP_SPEF) ne ""} {
        error "DSK_TOP_SPEF and DSK_TOP_WITHOUT_SPEF are both set"
    }
    set top_spef ""
} else {
    set top_spef [flat::corner_spef DSK_TOP_SPEF $corner]
}

# LIBRARIES
# Message 1212 is the platform's timing groups on output ports, as signoff also suppresses.
suppress_msg 1212
foreach path [flat::library_files $corner] {
    flat::checked "read_liberty $path" [list read_liberty $path]
}

# DESIGN
flat::stage "link"
flat::link $part_netlist $top_netlist
flat::stage "parasitics"
flat::read_parasitics $top_spef $part_spef
lassign [flat::check_annotation [expr {!$unextracted}]] unannotated partial

# Message 1010 is that lane and core clocks have no common period. Their crossings are
# bounded by the partition's set_max_delay.
suppress_msg 1010
flat::stage "constraints"
flat::read_constraints $top_sdc $part_sdc

# The constraints' arrival queries leave each net's reduced model in place, which the later
# drivers and loads do not reach, so the parasitics are read again.
flat::stage "parasitics again"
flat::read_parasitics $top_spef $part_spef

# PATHS
report::line "Setup and hold in ps. A class is named by the levels of a path's start and end."
flat::stage "endpoints"
lassign [flat::report_endpoints setup max] setup_worst setup_failing setup_table
lassign [flat::report_endpoints hold min] hold_worst hold_failing hold_table
flat::stage "boundary"
set setup_boundary [flat::report_boundary setup max]
set hold_boundary [flat::report_boundary hold min]

flat::stage "details"
file mkdir [file dirname $detail]
flat::report_details max [dict merge $setup_table $setup_boundary] $detail
flat::report_details min [dict merge $hold_table $hold_boundary] $detail

# CLOCKS
# In shift only scan_clk runs, and the budgets are the functional clocks'.
flat::stage "clocks"
if {$mode eq "func"} {
    flat::report_core_clock
    flat::report_lane_clocks
} else {
    report::line ""
    report::line "Clock trees are judged in mode func: in shift only scan_clk runs."
}

# SUMMARY
set header {}
if {$unextracted} {
    lappend header "DEVELOPMENT RUN: THE TOP HAS NO PARASITICS. Its nets have no wire load, its clocks no tree."
}
lappend header "Flat timing of dsk_top with four dsk_part netlists at $corner, mode $mode"
lappend header "  top netlist       $top_netlist"
lappend header "  top parasitics    [expr {$unextracted ? "none ($unannotated top drivers without, $partial crossing nets with the partition's side only)" : $top_spef}]"
lappend header "  partition         $part_netlist, $part_spef at u_part0 to u_part3"
lappend header "  constraints       [join $top_sdc {, }], mode $mode; the CROSSINGS of $part_sdc in each partition"
lappend header ""
lappend header "SUMMARY"
lappend header [format "  %-26s %s" verdict [expr {[llength $flat::misses] ? "FAIL: [join $flat::misses {, }]" : "PASS"}]]
foreach name {setup hold} worst [list $setup_worst $hold_worst] failing [list $setup_failing $hold_failing] {
    lassign $worst slack class launch capture start finish
    lappend header [format "  %-26s %9.1f ps  %s, %s -> %s" "$name, worst" $slack $class $start $finish]
    lappend header [format "  %-26s %9d" "$name, failing endpoints" $failing]
}
# Boundary classes from the searches through the partition pins
foreach class {"top to partition" "partition to top" "partition to partition" "inside a partition"} {
    set tables [expr {$class eq "inside a partition" ? [list $setup_table $hold_table] : [list $setup_boundary $hold_boundary]}]
    set setup [flat::class_worst [lindex $tables 0] $class]
    set hold [flat::class_worst [lindex $tables 1] $class]
    set setup_text [expr {$setup eq "" ? "none" : [format "%.1f ps" [lindex $setup 0]]}]
    set hold_text [expr {$hold eq "" ? "none" : [format "%.1f ps" [lindex $hold 0]]}]
    lappend header [format "  %-26s setup %12s, hold %12s" $class $setup_text $hold_text]
}
lappend header {*}$flat::summary
lappend header [format "  %-26s %9d s" "run time" [expr {[clock seconds] - $started}]]
lappend header [format "  %-26s %s" "worst paths in full" $detail]
lappend header ""
set report::lines [concat $header $report::lines]
report::write $report_path
puts [join $header "\n"]

if {[llength $flat::misses]} {
    error "flat timing at $corner, mode $mode: [join $flat::misses {, }]"
}
