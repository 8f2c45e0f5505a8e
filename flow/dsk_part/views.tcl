source [file join [file dirname [info script]] .. .. scripts report_util.tcl]
source [file join [file dirname [info script]] .. .. scripts view_checks.tcl]

# One view a session: the LEF, or the Liberty of one corner (SS, TT or FF).
set view [report::required_env DSK_VIEW]
set folder [report::required_env DSK_VIEWS]
file mkdir $folder

if {$view eq "LEF"} {
    read_db [report::required_file DSK_ODB]
    write_abstract_lef -bloat_occupied_layers $folder/dsk_part.lef
    exit
}
if {$view ni {SS TT FF}} {
    error "DSK_VIEW is $view, not LEF, SS, TT or FF"
}

# ONE CORNER
report::read_platform_libs $view
read_db [report::required_file DSK_ODB]

# CONSTRAINTS
# The flow's constraints, with every clock and test_mode and scan_en free, so that one view
# serves both modes of the top. The driving cell stays out. The port delays stay out too:
# the view reads none, and its check arcs are measured again with delays of their own.
set routed [expr {[info exists ::env(DSK_SPEF)] && $::env(DSK_SPEF) ne ""}]
set ::env(DSK_TIMING_VIEW) 1
if {$routed} {
    set ::clock_tree_built 1
}
view_checks::source_constraints [report::required_file DSK_SDC]

# PARASITICS
# The SPEF is read after the constraints. Read before them, the FF view's clock-to-output
# arcs came out 6 to 7 ps longer than after them, and longer than flat timing of the same
# layout, which hid hold misses at the top.
# Without DSK_SPEF the database is taken as placed, with no clock tree yet: wires are
# estimated from placement and clocks stay ideal.
if {$routed} {
    read_spef [report::required_file DSK_SPEF]
    set_propagated_clock [all_clocks]
} else {
    puts "views: no DSK_SPEF; wires estimated from placement, clocks ideal"
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

# write_timing_model counts a source latency into every arc.
set_clock_latency -source 0 [all_clocks]
set name dsk_part_[string tolower $view]
write_timing_model -library_name $name -cell_name dsk_part $folder/$name.lib
if {![file isfile $folder/$name.lib]} {
    error "no timing view written to $folder/$name.lib"
}

# The view's setup and hold arcs with the SDC's derates (scripts/view_checks.tcl). rst_n's
# paths end under the SDC's set_max_delay.
view_checks::rewrite $folder/$name.lib {rst_n}
