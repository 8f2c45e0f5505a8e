source $::env(TOP_FLOW_DIR)/clock_common.tcl
source $::env(TOP_FLOW_DIR)/hold_mend.tcl

# AFTER THE STOCK REPAIRS OF GLOBAL ROUTING
# The stock stage repairs slew before its timing and hold repairs, which add and remove
# buffers with no slew repair behind them. A long wire left so reads over the 320 ps slew
# limit in sign-off's extraction. The slew repair runs once more here, on the nets as those
# repairs leave them, with the stage's 45% margin.
# The stock hold repair stops short on removal of rst_n into the register port's reset
# synchroniser at the slow corner (RSZ-0064). A delay cell goes in front of each such RESETN
# pin, where recovery leaves room.
# It can also stop short at the fast corner (RSZ-0064) on register inputs fed straight from
# a partition output through one hold buffer. A delay cell goes in front of each register or
# partition input that still misses hold at the fast corner, where setup leaves room.
namespace eval top {
    variable post_grt_hold_margin [expr {$::env(HOLD_SLACK_MARGIN) / 2.0}]
    variable mend_parasitics -global_routing
}

proc top::repair_after_global_route {} {
    variable post_grt_hold_margin
    estimate_parasitics -global_routing
    repair_design_helper
    mend_hold $post_grt_hold_margin 4 *reset_sync*/RESETN slow
    mend_hold $post_grt_hold_margin 4 * fast
    # top::mend_hold leaves SRAM inputs (FLW-0943). The stock repair above can spend its
    # capped passes on a partition input that it cannot mend, and end before it reaches
    # them. With those inputs mended, one more stock pass reaches the SRAM inputs.
    repair_timing_helper -hold
    # The new cells are legalised and their nets routed again.
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_global_route_hook.rpt
    estimate_parasitics -global_routing
    utl::info FLW 991 "after global routing: [sta::max_slew_violation_count] pins over their slew limit."
    report_worst_slack -max
    report_worst_slack -min
}

top::repair_after_global_route
