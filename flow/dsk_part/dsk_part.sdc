# Units are the ASAP7 libraries' own: ps and fF.

# MODE
# signoff reads this file once for each mode, with SIGNOFF_MODE set. The flow reads it with
# no mode: every clock runs and test_mode and scan_en stay free, so that repair sees the
# functional and the shift paths together.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set functional [expr {$mode ne "shift"}]
set shifting [expr {$mode ne "func"}]

# CLOCKS
set lane_period 2288
set core_period 1000
set scan_period 10000

if {$functional} {
    foreach lane {0 1 2 3} {
        create_clock -name lane_clk$lane -period $lane_period [get_ports lane_clk$lane]
    }
    set_clock_uncertainty -setup 70 [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
    set_clock_uncertainty -hold 10 [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3}]

    create_clock -name core_clk -period $core_period [get_ports core_clk]
    set_clock_uncertainty -setup 30 [get_clocks core_clk]
    set_clock_uncertainty -hold 10 [get_clocks core_clk]
}

if {$shifting} {
    create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
    set_clock_uncertainty -setup 100 [get_clocks scan_clk]
    set_clock_uncertainty -hold 10 [get_clocks scan_clk]
}

if {$mode eq "flow"} {
    # Each functional clock meets scan_clk only at its dsk_clock_mux, whose select
    # test_mode is free in the flow, so the two never clock one register together.
    set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
        -group [get_clocks {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
    # test_mode is static in both modes and only selects the clock muxes. Free in the flow,
    # it gets a clock gating check at each mux against the falling edge of scan_clk, which
    # hold repair can never meet. write_sdc keeps a false path for the later stages, and
    # drops set_disable_inferred_clock_gating.
    set_false_path -from [get_ports test_mode]
}

# TEST CONTROL
if {$mode eq "func"} {
    # Functional mode: the clock muxes pass the functional clocks
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: every scan flop takes its functional input
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # Shift mode: the clock muxes pass scan_clk to every domain
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The lane buffer has only a typical view, so it takes 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
# The timing views for the top are written without the driver: write_timing_model would
# count it into every arc, and the top times its own drivers.
if {![info exists ::env(DSK_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Lane inputs: the SerDes forwards its clock with the data, so each lane_data<k> is timed
# from the pin edge of its own lane_clk<k>, and the lane tree's insertion counts against hold.
if {$functional} {
    foreach lane {0 1 2 3} {
        set_input_delay -clock lane_clk$lane -max 900 [get_ports lane_data$lane*]
        set_input_delay -clock lane_clk$lane -min 50 [get_ports lane_data$lane*]
    }
}

# Core-domain ports cross a channel of at most 12 um to registers of the top on the same
# core clock. The outside gets 550 ps, since the top's side of the channel also carries
# the core clock skew between the levels (100 ps) and the top's input buffering. The
# inside keeps 420 ps after setup uncertainty, for clock-to-output and at most 60 um of
# wire from a register to its pin.
set core_inputs [get_ports {dsk_hold cfg_*}]
set core_outputs [get_ports {dsk_data* dsk_valid dsk_sof dsk_last sts_*}]
if {$functional} {
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max 550 $core_inputs
    set_input_delay {*}$outside -min 0 $core_inputs
    set_output_delay {*}$outside -max 550 $core_outputs
    set_output_delay {*}$outside -min 0 $core_outputs
}

# While shifting, the tester holds every other port for 40% of the scan period.
set tester_delay [expr {0.4 * $scan_period}]
set held_inputs [get_ports {dsk_hold cfg_* scan_en test_mode rst_n}]
set budgeted_inputs [get_ports {scan_in* lane_data*}]
set held_outputs [get_ports {dsk_data* dsk_valid dsk_sof dsk_last sts_* scan_out*}]
# The scan inputs and the lane data take a hold budget for the top's side. At the top, the
# partition's scan_clk pin hangs on the core tree, and the first flop of a chain is clocked
# up to 20 ps later than the partition's view gives against that pin. The first lane flops
# behind lane_data are clocked so too while shifting. The partition therefore holds these
# inputs 30 ps past its own clock's mean arrival.
set scan_hold_budget -30
if {$shifting} {
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max $tester_delay -add_delay $held_inputs
    set_input_delay {*}$outside -min 0 -add_delay $held_inputs
    set_input_delay {*}$outside -max $tester_delay -add_delay $budgeted_inputs
    set_input_delay {*}$outside -min $scan_hold_budget -add_delay $budgeted_inputs
    set_output_delay {*}$outside -max $tester_delay -add_delay $held_outputs
    set_output_delay {*}$outside -min 0 -add_delay $held_outputs
}

# Each chain keeps to one clock domain (chains 0 to 3 in lanes 0 to 3, 4 to 7 in the core),
# so while the functional clocks run, its ends are timed on that domain's clock.
if {$functional} {
    foreach chain {0 1 2 3 4 5 6 7} {
        set clock [expr {$chain < 4 ? "lane_clk$chain" : "core_clk"}]
        set period [expr {$chain < 4 ? $lane_period : $core_period}]
        set outside [at_mean_arrival $clock]
        set_input_delay {*}$outside -max [expr {0.4 * $period}] -add_delay [get_ports scan_in[$chain]]
        set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_in[$chain]]
        set_output_delay {*}$outside -max [expr {0.4 * $period}] -add_delay [get_ports scan_out[$chain]]
        set_output_delay {*}$outside -min 0 -add_delay [get_ports scan_out[$chain]]
    }
}

# RESET
# Against scan_clk the tester holds rst_n, so the shift mode checks recovery and removal, and
# the flow, which times both modes at once, repairs them. The exceptions therefore name the
# functional clocks only.
if {$functional} {
    set functional_clocks [get_clocks {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
    # rst_n is asynchronous: it reaches only the dsk_reset_sync flops' clears, whose release
    # takes two edges of each domain's clock. The 800 ps bound from the top's rst_n port keeps
    # assertion prompt in every domain. The partition takes 300 ps of it, from its rst_n pin to
    # its synchronisers; the top takes 500 ps to the partition pins (the plan, Reset).
    set_max_delay 300 -ignore_clock_latency -from [get_ports rst_n] -to $functional_clocks
    # rst_n is asynchronous to every functional clock, so removal has no fixed phase to
    # check against.
    set_false_path -hold -from [get_ports rst_n] -to $functional_clocks
}

# CROSSINGS
# Lane k and the core meet only here. Every crossing is bounded from its launching register
# to the first register on the far side, clock latency aside. The exceptions stand in the
# shift mode too, where one clock times these paths: there every flop takes its scan input,
# so a path into a D pin carries nothing.
foreach lane {0 1 2 3} {
    set rx u_lane_rx$lane
    set read u_core/u_lane_read$lane
    set write_gray [get_cells $rx/write_gray*]
    set write_sync [get_cells $read/u_write_sync/stage1*]
    set read_gray [get_cells $read/read_gray*]
    set read_sync [get_cells $rx/u_read_sync/stage1*]
    set signals [get_cells [list $rx/notice_toggle* $rx/lock_level* $rx/lm_error_toggle* $rx/overflow_toggle*]]
    set signal_syncs [get_cells [list $read/u_notice_sync/stage1* $read/u_lock_sync/stage1* \
        $read/u_lm_error_sync/stage1* $read/u_overflow_sync/stage1*]]
    set bundle [get_cells [list $rx/notice_address* $rx/notice_num_valid* $rx/notice_lane_num* $rx/notice_offset*]]
    set held [get_cells $read/held_*]
    set lane_release [get_cells u_reset_sync_lane$lane/stage2*]
    set release_sync [get_cells $read/u_release_sync/stage1*]

    # Gray write pointer into the core: one bit changes a step, and 800 ps, under one core
    # cycle, lets the first stage see at most one step in flight.
    set_max_delay 800 -ignore_clock_latency -from $write_gray -to $write_sync
    # Gray write pointer into the core: lane and core clocks have no fixed phase for hold.
    set_false_path -hold -from $write_gray -to $write_sync

    # Gray read pointer into the lane: one bit changes a step, and 800 ps, under one lane
    # cycle, lets the first stage see at most one step in flight.
    set_max_delay 800 -ignore_clock_latency -from $read_gray -to $read_sync
    # Gray read pointer into the lane: core and lane clocks have no fixed phase for hold.
    set_false_path -hold -from $read_gray -to $read_sync

    # Marker notice toggle, lock level, LM error and overflow toggles into their synchronisers:
    # single bits, each held for at least P lane words.
    set_max_delay 800 -ignore_clock_latency -from $signals -to $signal_syncs
    # Single-bit crossings into the core: no fixed phase for hold.
    set_false_path -hold -from $signals -to $signal_syncs

    # Marker notice bundle: held for 1023 lane cycles after its toggle and taken on an
    # enable one cycle after the synchronised toggle, so only its delay is bounded.
    set_max_delay 800 -ignore_clock_latency -from $bundle -to $held
    # Marker notice bundle: stable when taken, so it has no hold check.
    set_false_path -hold -from $bundle -to $held

    # Lane reset release into the core's synchroniser: a level.
    set_max_delay 800 -ignore_clock_latency -from $lane_release -to $release_sync
    # Lane reset release: no fixed phase for hold.
    set_false_path -hold -from $lane_release -to $release_sync
}
