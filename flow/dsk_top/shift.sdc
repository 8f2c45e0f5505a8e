# SHIFT: REGISTER PORT CROSSINGS
# Read after dsk_top.sdc in shift only. In shift, scan_en is 1 and every scan flop takes SI,
# so the register port's crossings carry no data on their D inputs. scan_clk reaches the
# reg_clk flops through the small register tree and the core_clk flops through the core
# tree, 300 ps later, which fails hold on those D inputs by up to 330 ps. SDFH computes
# QN = !(SE ? SI : D): with SE held at 1 by case analysis, D is not in its function. The
# project's scan flush (make scan-flush-top) shows it on the netlist: it drives every D input
# with X and shifts every chain with no unknown at scan_out.
# D inputs of a list of scan flops
proc shift_data_inputs {cells} {
    set pins {}
    foreach cell $cells {
        lappend pins [get_pins [get_full_name $cell]/D]
    }
    return $pins
}

set request_toggle [get_cells u_reg_port.request_toggle*]
set request_sync [get_cells u_reg_file.u_request_sync.stage1*]
set request_held [get_cells {u_reg_port.request_write* u_reg_port.request_address* u_reg_port.request_wdata*}]
set request_taken [get_cells {u_reg_file.write$* u_reg_file.address* u_reg_file.wdata*}]
set answer_toggle [get_cells u_reg_file.answer_toggle*]
set answer_sync [get_cells u_reg_port.u_answer_sync.stage1*]
set answer_held [get_cells u_reg_file.answer_rdata*]
set answer_taken [get_cells u_reg_port.reg_rdata*]
set core_release [get_cells u_core_reset_sync.stage2*]
set release_sync [get_cells u_reg_port.u_core_release_sync.stage1*]

# Request toggle into its synchroniser: D carries no data in shift.
set_false_path -hold -from $request_toggle -to [shift_data_inputs $request_sync]
# Held request into the register file: D carries no data in shift.
set_false_path -hold -from $request_held -to [shift_data_inputs $request_taken]
# Answer toggle into its synchroniser: D carries no data in shift.
set_false_path -hold -from $answer_toggle -to [shift_data_inputs $answer_sync]
# Held read data into the register port: D carries no data in shift.
set_false_path -hold -from $answer_held -to [shift_data_inputs $answer_taken]
# Core reset release into its synchroniser: D carries no data in shift.
set_false_path -hold -from $core_release -to [shift_data_inputs $release_sync]
