source [file join [file dirname [info script]] report_util.tcl]
source [file join [file dirname [info script]] view_checks.tcl]

# The top's hand-off views, one a session: the LEF, or the Liberty of one corner (SS, TT or
# FF). With several corners loaded, every view would get the slow corner's clock-to-output.
# The partition's views are written the same way by flow/dsk_part/views.tcl.
set view [report::required_env DSK_VIEW]
set folder [report::required_env DSK_VIEWS]
set name [report::required_env DSK_NAME]
file mkdir $folder

proc written {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "no view written to $path"
    }
}

# Sign-off writes the SPEF divider | where the layout's names hold slashes, so the divider
# is taken from the file.
proc read_extraction {spef} {
    set channel [open $spef]
    set divider ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $channel
    if {$divider eq ""} {
        error "$spef has no *DIVIDER line"
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

# ABSTRACT
if {$view eq "LEF"} {
    read_db [report::required_file DSK_ODB]
    write_abstract_lef -bloat_occupied_layers $folder/$name.lef
    written $folder/$name.lef
    exit
}
if {$view ni {SS TT FF}} {
    error "DSK_VIEW is $view, not LEF, SS, TT or FF"
}

# ONE CORNER
# The kit's cells, the instance buffer SRAM, and each hardened block's view at this corner
report::read_platform_libs $view
read_liberty [report::required_file DSK_SRAM_LIB]
foreach path [report::required_env DSK_BLOCK_LIBS] {
    if {![file isfile $path]} {
        error "DSK_BLOCK_LIBS: no file $path"
    }
    read_liberty $path
}
read_db [report::required_file DSK_ODB]

# CONSTRAINTS
# The top's SDC with no mode, as the flow reads it: every clock runs and test_mode and
# scan_en stay free, so that one view serves both modes.
if {[info exists ::env(SIGNOFF_MODE)]} {
    error "SIGNOFF_MODE is set: the view is written from the constraints with no mode"
}
set ::clock_tree_built 1

# The SDC sets a driving cell on every input, and write_timing_model would count it into
# every arc. The integrator times the chip's own drivers, so set_driving_cell does nothing
# while the SDC is read. The port delays stay out too: the view reads none, and its check
# arcs are measured again with delays of their own (scripts/view_checks.tcl).
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
view_checks::source_constraints [report::required_env DSK_SDC]
rename ::set_driving_cell ""
rename ::handoff_set_driving_cell ::set_driving_cell

# The SDC sets variables of its own at global level (name among them), so the view's settings
# are read again.
set view [report::required_env DSK_VIEW]
set folder [report::required_env DSK_VIEWS]
set name [report::required_env DSK_NAME]

# PARASITICS
# Sign-off's extraction of this corner, which it names CORNER.spef. It is read after the
# constraints: read before them, the partition's FF view came out 6 to 7 ps slower than
# flat timing of the same layout.
set spef [report::required_file DSK_SPEF]
if {[file rootname [file tail $spef]] ne $view} {
    error "DSK_SPEF: $spef is not the $view extraction"
}
read_extraction $spef
set_propagated_clock [all_clocks]

# write_timing_model counts a source latency into every arc.
set_clock_latency -source 0 [all_clocks]
set library ${name}_[string tolower $view]
write_timing_model -library_name $library -cell_name $name $folder/$library.lib
written $folder/$library.lib

# The view's setup and hold arcs with the SDC's derates. rst_n's paths end under the
# SDC's set_max_delay.
view_checks::rewrite $folder/$library.lib {rst_n}
