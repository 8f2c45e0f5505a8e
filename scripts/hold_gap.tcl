# Hold gap between the flow's estimate and sign-off's extraction, at the fast corner.
# Runs in the flow's environment (ORFS 'make run RUN_SCRIPT=...'), so that the libraries,
# derates and layer RC are the flow's own. Inputs (environment):
#   DSK_HOLD_ODB     the flow database whose repair is judged (5_1_grt.odb), in RESULTS_DIR
#   DSK_HOLD_SDC     its SDC (5_1_grt.sdc), in RESULTS_DIR
#   DSK_HOLD_SPEF    sign-off's SPEF of the fast corner
#   DSK_HOLD_WINDOW  endpoints within this hold slack in the flow's figure are compared, ps
#   DSK_HOLD_MARGIN  the flow's HOLD_SLACK_MARGIN, ps: the script fails if a gap exceeds it
#   DSK_REPORT       the report to write
# The gap of an endpoint is the flow's slack less sign-off's. A repair margin at least the
# largest gap leaves every repaired endpoint met at sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] report_util.tcl]

# worst hold slack of each endpoint at the fast corner within the window: a dict. The
# platform's time unit is the ps, for arguments and properties alike.
proc hold_slacks {window} {
    set slacks {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $window \
            -group_path_count 100000 -endpoint_path_count 1] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

# worst hold slack at the fast corner of named endpoints, ps
proc hold_slack_of {endpoints} {
    set slacks {}
    foreach endpoint $endpoints {
        set pin [get_pins -quiet $endpoint]
        if {[llength $pin] == 0} {
            set pin [get_ports -quiet $endpoint]
        }
        if {[llength $pin] == 0} {
            error "hold_gap: endpoint $endpoint is not in the design"
        }
        set paths [find_timing_paths -path_delay min -corner fast -to $pin -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            error "hold_gap: no hold path to $endpoint"
        }
        dict set slacks $endpoint [get_property [lindex $paths 0] slack]
    }
    return $slacks
}

set window [report::required_env DSK_HOLD_WINDOW]
set margin [report::required_env DSK_HOLD_MARGIN]
set spef [report::required_file DSK_HOLD_SPEF]
load_design [report::required_env DSK_HOLD_ODB] [report::required_env DSK_HOLD_SDC]

# THE FLOW'S FIGURE
# Wires from global routing, as the flow's repair saw them.
estimate_parasitics -global_routing
set flow [hold_slacks $window]
if {[dict size $flow] == 0} {
    error "hold_gap: no endpoint within $window ps of hold at the fast corner"
}

# SIGN-OFF'S FIGURE
read_spef -corner fast $spef
set signoff [hold_slack_of [dict keys $flow]]

report::line "Hold gap at FF: flow ($::env(DSK_HOLD_ODB), global-route wires) against sign-off's SPEF"
report::line "SPEF: $spef"
report::line "Endpoints within $window ps in the flow's figure: [dict size $flow]"
report::line [format "%-70s %9s %9s %9s" endpoint "flow ps" "signoff" "gap ps"]
set gaps {}
foreach endpoint [dict keys $flow] {
    set gap [expr {[dict get $flow $endpoint] - [dict get $signoff $endpoint]}]
    lappend gaps [list $endpoint $gap]
}
set gaps [lsort -real -decreasing -index 1 $gaps]
foreach entry [lrange $gaps 0 19] {
    lassign $entry endpoint gap
    report::line [format "%-70s %9.1f %9.1f %9.1f" $endpoint [dict get $flow $endpoint] [dict get $signoff $endpoint] $gap]
}
set values [lmap entry $gaps { lindex $entry 1 }]
set sum 0.0
foreach value $values {
    set sum [expr {$sum + $value}]
}
set over_zero [llength [lsearch -all -inline -not -regexp $values {^-}]]
report::line [format "Gap: largest %.1f ps, mean %.1f ps, smallest %.1f ps; %d of %d endpoints have less slack at sign-off than in the flow" \
    [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end] $over_zero [llength $values]]
set worst_signoff [lindex [lsort -real [dict values $signoff]] 0]
report::line [format "Worst sign-off hold slack among them: %.1f ps" $worst_signoff]
set largest [lindex $values 0]
if {$largest > $margin} {
    report::line [format "FAIL: the largest gap, %.1f ps, exceeds the repair margin of %s ps" $largest $margin]
} else {
    report::line [format "PASS: the repair margin of %s ps covers the largest gap, %.1f ps" $margin $largest]
}
report::write [report::required_env DSK_REPORT]
if {$largest > $margin} {
    error "hold_gap: the largest gap exceeds the repair margin"
}
