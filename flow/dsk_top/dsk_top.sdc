source /opt/signoff/sdc.tcl

# MODE
# func and shift come from sign-off. The flow runs with neither, so that
# test_mode and scan_en stay free and both clock sets reach the registers.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "dsk_top.sdc: unknown mode $mode"
}

# CLOCKS
# ps and fF throughout, the Liberty units
if {$mode ne "shift"} {
    for {set lane 0} {$lane < 16} {incr lane} {
        create_clock -name lane_clk$lane -period 2288 [get_ports lane_clk$lane]
        set_clock_uncertainty -setup 70 [get_clocks lane_clk$lane]
        set_clock_uncertainty -hold 10 [get_clocks lane_clk$lane]
    }
    create_clock -name core_clk -period 1000 [get_ports core_clk]
    set_clock_uncertainty -setup 30 [get_clocks core_clk]
    set_clock_uncertainty -hold 10 [get_clocks core_clk]
    create_clock -name reg_clk -period 5000 [get_ports reg_clk]
    set_clock_uncertainty -setup 30 [get_clocks reg_clk]
    set_clock_uncertainty -hold 10 [get_clocks reg_clk]
}
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan_clk and the functional clocks meet only at the clock muxes, one selected by test_mode.
if {$mode ne "shift"} {
    set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
        -group [get_clocks {core_clk reg_clk lane_clk*}]
}

# MODE SETTINGS
# In the flow, test_mode is free but static. Its inferred gating checks at the clock
# muxes would ask hold repair for 5 ns against scan_clk's falling edge.
if {$mode eq "flow"} {
    set_false_path -from [get_ports test_mode]
}
if {$mode eq "func"} {
    # func: the clock muxes pass the functional clocks
    set_case_analysis 0 [get_ports test_mode]
    # func: every scan flop takes its functional input
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # shift: the clock muxes pass scan_clk to every domain
    set_case_analysis 1 [get_ports test_mode]
    # shift: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
}

# The partitions' views serve both modes, so their clock pins carry both clock sets. A
# partition's core_clk and scan_clk pins both hang on the top's core mux. The partition's
# own clock muxes select one pin, which the views do not model.
if {$mode eq "func"} {
    # func: each partition's muxes keep its scan_clk pin off its registers
    set_case_analysis 0 [get_pins u_part*/scan_clk]
}
if {$mode eq "shift"} {
    # shift: each partition's muxes keep its lane clocks off its registers
    set_case_analysis 0 [get_pins u_part*/lane_clk*]
    # shift: each partition's core mux takes its scan_clk pin, not its core_clk pin
    set_case_analysis 0 [get_pins u_part*/core_clk]
}
if {$mode eq "flow"} {
    # flow: both clock sets run, as each mode sees them. scan_clk at a partition's
    # core_clk pin and core_clk at its scan_clk pin reach no register.
    set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] [get_pins u_part*/core_clk]
    # flow: core_clk at the partitions' scan_clk pins, as above
    set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] [get_pins u_part*/scan_clk]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The instance buffer SRAM has a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# FUNCTIONAL PORTS
if {$mode ne "shift"} {
    # Lane data is timed against the pin edge of its lane clock: the SerDes forwards
    # the clock with the data, so the lane tree's insertion counts against hold.
    for {set lane 0} {$lane < 16} {incr lane} {
        set_input_delay -clock lane_clk$lane -max 900 [get_ports lane_data$lane\[*\]]
        set_input_delay -clock lane_clk$lane -min 50 [get_ports lane_data$lane\[*\]]
    }

    set core [at_mean_arrival core_clk]
    set_output_delay {*}$core -max 450 [get_ports fec*]
    set_output_delay {*}$core -min 0 [get_ports fec*]

    set register [at_mean_arrival reg_clk]
    set register_inputs [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
    set_input_delay {*}$register -max 2500 $register_inputs
    set_input_delay {*}$register -min 0 $register_inputs
    set_output_delay {*}$register -max 2500 [get_ports {reg_ack reg_rdata[*]}]
    set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]
}

# SCAN PORTS
# 40% of the scan period each way; in shift, every functional port too.
set scan [at_mean_arrival scan_clk]
if {$mode eq "shift"} {
    set scan_inputs [all_inputs -no_clocks]
    set scan_outputs [all_outputs]
} else {
    set scan_inputs [get_ports {scan_en test_mode}]
    set scan_outputs [get_ports {scan_out[*]}]
}
set_input_delay {*}$scan -max 4000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 4000 $scan_outputs
set_output_delay {*}$scan -min 0 $scan_outputs

# scan_in feeds u_part0's chains, each in one clock domain (0 to 3 lanes 0 to 3, 4 to 7
# the core). In func each input is timed on its chain's clock, at 40% of its period, the
# least budget that sign-off accepts.
if {$mode ne "shift"} {
    for {set chain 0} {$chain < 8} {incr chain} {
        set clock [expr {$chain < 4 ? "lane_clk$chain" : "core_clk"}]
        set period [expr {$chain < 4 ? 2288 : 1000}]
        set outside [at_mean_arrival $clock]
        set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports scan_in[$chain]]
        set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    }
}

# FLOW: SHIFT'S PORT HOLD
# In the flow, both clock sets run, and the ports also take shift's earliest times from
# scan_clk. Repair then sees the hold checks that shift makes at the ports. Only -min is
# given: shift's setup at the ports has over 4 ns to spare. scan_en, test_mode and scan_out
# count from scan_clk already. lane_data's misses get delay cells at the partition pins in
# the clock-tree stage, ahead of the stock repair: left to the stock repair, its 1,024 pins
# ask for 3,100 delay cells, and 137 of them find no place in the 1.6 um strip west
# of the partitions.
if {$mode eq "flow"} {
    set shift_only_inputs {}
    foreach port [all_inputs -no_clocks] {
        set name [get_name $port]
        if {$name ni {scan_en test_mode}} {
            lappend shift_only_inputs $port
        }
    }
    set_input_delay {*}$scan -min 0 -add_delay $shift_only_inputs
    # rst_n has no input delay in func, so its bounds start unclocked at 0. The -min arrival
    # above would leave it no -max arrival, and its bounds untimed: an unclocked -max keeps them.
    set_input_delay 0 -max -add_delay [get_ports rst_n]
    set shift_only_outputs {}
    foreach port [all_outputs] {
        if {![string match scan_out* [get_name $port]]} {
            lappend shift_only_outputs $port
        }
    }
    set_output_delay {*}$scan -min 0 -add_delay $shift_only_outputs
}

# FLOW: STATUS PATHS
# The partitions' sts_* outputs run up to 400 um along the channels to the register file's
# local_value register in the foot. On such wires the flow's estimate after global routing
# reads up to 59 ps more slack than sign-off's extraction, against 15 ps of repair margin.
# In the flow, those registers take 60 ps more setup uncertainty, so that repair buffers
# these wires for the gap. Sign-off's modes keep the clock's own uncertainty.
if {$mode eq "flow"} {
    set status_registers [get_pins u_reg_file.local_value*/CLK]
    if {[llength $status_registers] != 32} {
        error "dsk_top.sdc: [llength $status_registers] local_value clock pins, not 32"
    }
    set_clock_uncertainty -setup 90 $status_registers
}

# RESET
# rst_n is asynchronous: it reaches the reset synchronisers and the partitions' own.
if {$mode ne "shift"} {
    # Asynchronous reset input, bounded like a crossing: 800 ps to each synchroniser.
    set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
    # The partitions take 300 ps of the 800 ps from their rst_n pins to their synchronisers,
    # so the top's wire ends on those pins within 500 ps (the plan, Reset).
    set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_part*/rst_n]
}
if {$mode eq "func"} {
    # The same input has no hold check.
    set_false_path -hold -from [get_ports rst_n]
}
if {$mode eq "flow"} {
    # No hold check from the functional clocks; shift's hold from scan_clk stays.
    set_false_path -hold -from [get_ports rst_n] -to [get_clocks {core_clk reg_clk lane_clk*}]
}

# CROSSINGS
# The register port (reg_clk) and the register file (core_clk) meet by toggles with
# held data. Each path is bounded to 800 ps without clock latency, with no hold check.
if {$mode ne "shift"} {
    set request_toggle [get_cells u_reg_port.request_toggle*]
    set request_sync [get_cells u_reg_file.u_request_sync.stage1*]
    # Request toggle, reg_clk to core_clk, into a two-stage synchroniser.
    set_max_delay 800 -ignore_clock_latency -from $request_toggle -to $request_sync
    # Request toggle: no hold check across the crossing.
    set_false_path -hold -from $request_toggle -to $request_sync

    set request_held [get_cells {u_reg_port.request_write* u_reg_port.request_address* u_reg_port.request_wdata*}]
    set request_taken [get_cells {u_reg_file.write$* u_reg_file.address* u_reg_file.wdata*}]
    # Request write flag, address and data, held while the toggle crosses and taken after it.
    set_max_delay 800 -ignore_clock_latency -from $request_held -to $request_taken
    # Held request: no hold check across the crossing.
    set_false_path -hold -from $request_held -to $request_taken

    set answer_toggle [get_cells u_reg_file.answer_toggle*]
    set answer_sync [get_cells u_reg_port.u_answer_sync.stage1*]
    # Answer toggle, core_clk to reg_clk, into a two-stage synchroniser.
    set_max_delay 800 -ignore_clock_latency -from $answer_toggle -to $answer_sync
    # Answer toggle: no hold check across the crossing.
    set_false_path -hold -from $answer_toggle -to $answer_sync

    set answer_held [get_cells u_reg_file.answer_rdata*]
    set answer_taken [get_cells u_reg_port.reg_rdata*]
    # Read data, held while the answer toggle crosses and taken after it.
    set_max_delay 800 -ignore_clock_latency -from $answer_held -to $answer_taken
    # Held read data: no hold check across the crossing.
    set_false_path -hold -from $answer_held -to $answer_taken

    set core_release [get_cells u_core_reset_sync.stage2*]
    set release_sync [get_cells u_reg_port.u_core_release_sync.stage1*]
    # Core reset release, core_clk to reg_clk, into a two-stage synchroniser.
    set_max_delay 800 -ignore_clock_latency -from $core_release -to $release_sync
    # Core reset release: no hold check across the crossing.
    set_false_path -hold -from $core_release -to $release_sync
}

# SCAN LINKS OUTSIDE SHIFT
# Chains 0 to 3 of each partition end on a lane clock. The top carries u_part3's ends,
# scan_out[0] to [3], into the SI pins of four scan flops on core_clk. Outside shift,
# scan_en is 0 and the scan flops take D, so these links carry no data. Each is bounded to
# 800 ps without clock latency, like a crossing. The exception names the four SI pins, so
# that it covers these links and no other path from lane_clk12 to 15 into core_clk.
# The pins are found through any buffers after u_part3's outputs. Before the scan stitch
# (after global placement) those outputs drive the scan_out ports, and no link exists.
proc scan_link_inputs {} {
    set inputs {}
    for {set chain 0} {$chain < 4} {incr chain} {
        set link_end [get_fanout -from [get_pins "u_part3/scan_out\[$chain\]"] -endpoints_only -flat]
        foreach endpoint $link_end {
            if {[string match */SI [get_full_name $endpoint]]} {
                lappend inputs $endpoint
            }
        }
    }
    return $inputs
}
if {$mode ne "shift"} {
    set last_lane_clocks [get_clocks {lane_clk12 lane_clk13 lane_clk14 lane_clk15}]
    set lane_link_inputs [scan_link_inputs]
    if {[llength $lane_link_inputs] == 4} {
        # Lane chain ends into the top's core_clk scan flops: no data while scan_en is 0.
        set_max_delay 800 -ignore_clock_latency -from $last_lane_clocks -to $lane_link_inputs
        # The same links: no hold check across the clocks.
        set_false_path -hold -from $last_lane_clocks -to $lane_link_inputs
    } elseif {[llength $lane_link_inputs] == 0} {
        puts "dsk_top.sdc: u_part3's scan_out\[0\] to \[3\] reach no SI pin; no scan link to bound"
    } else {
        error "dsk_top.sdc: u_part3's scan_out\[0\] to \[3\] reach [llength $lane_link_inputs] SI pins, not 4"
    }
}

# The register port's reg_clk flops form the tail of one top chain, behind core_clk flops.
# Outside shift, that one link carries no data either. It is bounded like a crossing.
if {$mode ne "shift"} {
    set register_port_scan_inputs [get_pins {u_reg_port.*/SI}]
    # core_clk scan flop into the first reg_clk scan flop: no data while scan_en is 0.
    set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $register_port_scan_inputs
    # The same link: no hold check across the clocks.
    set_false_path -hold -from [get_clocks core_clk] -to $register_port_scan_inputs
}
