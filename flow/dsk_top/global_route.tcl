# TIMING REPAIR PASSES
# The stock repair after global routing calls repair_timing_helper without a pass limit. On a
# scan link whose hold it cannot fix, such a repair runs thousands of passes. It gets the same
# limit as the clock-tree stage.
if {[info commands ::top_stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::top_stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::top_stock_repair_timing_helper -max_passes 300 {*}$args
    }
}

# LAYER ADJUSTMENT
# At the platform's 25% on every layer, global routing leaves 3,100 gcells of overflow, all
# vertical, in the channel west of u_buffer1's SRAMs: its 512 read data nets run down to the
# foot, where fec1 leaves on the notch floor. The channel has few cells, so the vertical
# layers there keep 10% for pin access.
# The stock stage legalises its repair buffers with the placer's default reach, 500 sites and
# 100 rows (27 um each way). A long-wire buffer can find no site within that reach, and the
# stage then stops (DPL-0036): the repair puts buffers along a wire's route, over a
# partition too, whose interior lies up to 32 um from a row. The stage's placer reaches
# 80 um along the rows and 160 um across them (1,481 sites, 592 rows).
if {[info commands ::top_stock_detailed_placement] eq ""} {
    rename ::detailed_placement ::top_stock_detailed_placement
    proc ::detailed_placement {args} {
        ::top_stock_detailed_placement -max_displacement {80 160} {*}$args
    }
}

set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.10

# SLEW REPAIR AFTER GLOBAL ROUTING
# At the platform's 30% margin, this stage's repair finds no pin left over the 320 ps slew
# limit, and sign-off's extraction still reads 17 to 25 data pins over it. The worst are
# OAI22 inputs on nets of 33 to 74 loads from one placement buffer in the
# overhead capture, whose spread wires extraction reads slower than the estimate. The repair
# here takes a 45% margin. It sets no fanout limit: a limit of 24 slows the repair to
# about 500 nets a minute, 40 minutes for the stage.
set ::env(SLEW_MARGIN) 45
