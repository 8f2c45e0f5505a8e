# The scan reorder's guard (top::check_functional_sources), seen to fail on a bad input.
# Run on a placed top:
#   DSK_ODB=build/dsk_top/results/asap7/dsk_top/base/3_place.odb \
#     openroad -exit -no_init tests/scan_reorder_guard.tcl
# It moves one functional input to another flop's net by hand and expects the guard to fail.
set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(DSK_ODB)] || ![file isfile $::env(DSK_ODB)]} {
    error "scan_reorder_guard: DSK_ODB names no database"
}
read_db $::env(DSK_ODB)
set ::env(TOP_FLOW_DIR) $root/flow/dsk_top
source $root/flow/dsk_top/scan_reorder.tcl

# The first two-input cell whose inputs come from two different nets: its A pin takes the
# net of its B pin, which changes the source of one functional input.
proc bad_edit {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set a [$inst findITerm A]
        set b [$inst findITerm B]
        if {$a eq "NULL" || $b eq "NULL" || [$a getNet] eq "NULL" || [$b getNet] eq "NULL"} {
            continue
        }
        if {[top::source_through_buffers [$a getNet]] eq [top::source_through_buffers [$b getNet]]} {
            continue
        }
        set net [$b getNet]
        $a disconnect
        $a connect $net
        return "[$inst getName]/A"
    }
    error "scan_reorder_guard: no cell to edit"
}

set sources [top::functional_sources]
top::check_functional_sources $sources
set pin [bad_edit]
if {[catch {top::check_functional_sources $sources} message]} {
    puts "GUARD PASS: the check failed on $pin: $message"
} else {
    error "GUARD FAIL: the check passed with $pin moved"
}
