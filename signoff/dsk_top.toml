include = "signoff/dsk_top.limits.toml"
design = "designs/dsk_top.json"
# The top's DRC and extraction take several times a partition's.
patience = 3

[files]
synth = "build/dsk_top/results/asap7/dsk_top/base/1_2_yosys.v"
odb = "build/dsk_top/results/asap7/dsk_top/base/6_final.odb"
gds = "build/dsk_top/results/asap7/dsk_top/base/6_final.gds"

# MODES
# One SDC; SIGNOFF_MODE selects the clocks and the case analysis of test_mode and scan_en.
# In shift, a second file drops hold on the register port crossings' D inputs.
[[mode]]
name = "func"
sdc = ["flow/dsk_top/dsk_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dsk_top/dsk_top.sdc", "flow/dsk_top/shift.sdc"]

# The scan ports keep their budget against scan_clk in func too, so scan_clk is defined
# there with its shift-mode figures; the clock muxes hold it off every register.
[[timing.clock]]
name = ["scan_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# MACROS
# The partition enters as a hardened block with the views its own flow writes. The early
# check in CI sets part_views to the views of the placed partition.
[vars]
part_views = "build/dsk_part/views"

[[macro]]
name = "dsk_part"
lef = "$part_views/dsk_part.lef"
gds = "build/dsk_part/results/asap7/dsk_part/base/6_final.gds"
lib = { slow = "$part_views/dsk_part_ss.lib", typical = "$part_views/dsk_part_tt.lib", fast = "$part_views/dsk_part_ff.lib" }

# The kit ships no model of the instance buffer SRAM, and a lane buffer model with other ports than its LEF.
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# CROSSINGS
# Scan paths in func. scan_clk is defined in func for the scan ports' budgets, so the
# scan outputs and the partitions' scan pins stand in its domain. In func, scan_en is 0:
# every scan flop takes D, and nothing captures the scan data. These entries come first,
# so that a chain's last flop (a register port flop at the end of chain 7) is not taken by
# the register port's own entries.
[[crossing]]
scheme = "other"
from = ["u_part0.scan_out", "u_part1.scan_out", "u_part2.scan_out"]
to = ["u_part1.scan_in", "u_part2.scan_in", "u_part3.scan_in"]
modes = ["func"]
reason = "scan links between the partitions; in func scan_en is 0, and each partition's first scan flop of a chain takes D"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the chains' last flops into the scan outputs; in func the tester does not read scan_out"

# The partitions synchronise rst_n in their own reset synchronisers. The top sees only the
# partitions' views, so each partition's sign-off checks those chains (crossings, reset).
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part0.rst_n", "u_part1.rst_n", "u_part2.rst_n", "u_part3.rst_n"]
modes = ["func"]
reason = "rst_n into the partitions' rst_n pins, behind which each partition's own reset synchronisers stand"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_toggle", "u_reg_file.answer_toggle"]
reason = "register request and answer toggles, two stages in dsk_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_wdata", "u_reg_file.answer_rdata"]
reason = "request and read data, held until the toggle that follows them has been synchronised"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
reason = "core reset release, seen on reg_clk through a synchroniser before the register port takes a request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, into each domain's dsk_reset_sync and each partition's"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "while shifting, the tester holds rst_n against scan_clk, which then clocks every domain"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and stitched by placement after synthesis, between u_part3 and scan_out"

# POWER
# Supply bumps, 16 um pads, every 43.2 um for each net, on the centre lines of the M9
# straps; VSS offset by half the pitch both ways. Each pad is five points along its strap.
# Written by scripts/bump_sources.py.
[power]
# VDD: 51 bumps
sources.VDD = [
    ["M9", 9.64, 13.60], ["M9", 9.64, 17.60], ["M9", 9.64, 21.60], ["M9", 9.64, 25.60], ["M9", 9.64, 29.60],
    ["M9", 9.64, 56.80], ["M9", 9.64, 60.80], ["M9", 9.64, 64.80], ["M9", 9.64, 68.80], ["M9", 9.64, 72.80],
    ["M9", 9.64, 100.00], ["M9", 9.64, 104.00], ["M9", 9.64, 108.00], ["M9", 9.64, 112.00], ["M9", 9.64, 116.00],
    ["M9", 9.64, 143.20], ["M9", 9.64, 147.20], ["M9", 9.64, 151.20], ["M9", 9.64, 155.20], ["M9", 9.64, 159.20],
    ["M9", 9.64, 186.40], ["M9", 9.64, 190.40], ["M9", 9.64, 194.40], ["M9", 9.64, 198.40], ["M9", 9.64, 202.40],
    ["M9", 9.64, 229.60], ["M9", 9.64, 233.60], ["M9", 9.64, 237.60], ["M9", 9.64, 241.60], ["M9", 9.64, 245.60],
    ["M9", 9.64, 272.80], ["M9", 9.64, 276.80], ["M9", 9.64, 280.80], ["M9", 9.64, 284.80], ["M9", 9.64, 288.80],
    ["M9", 9.64, 316.00], ["M9", 9.64, 320.00], ["M9", 9.64, 324.00], ["M9", 9.64, 328.00], ["M9", 9.64, 332.00],
    ["M9", 9.64, 359.20], ["M9", 9.64, 363.20], ["M9", 9.64, 367.20], ["M9", 9.64, 371.20], ["M9", 9.64, 375.20],
    ["M9", 9.64, 402.40], ["M9", 9.64, 406.40], ["M9", 9.64, 410.40], ["M9", 9.64, 414.40], ["M9", 9.64, 418.40],
    ["M9", 9.64, 445.60], ["M9", 9.64, 449.60], ["M9", 9.64, 453.60], ["M9", 9.64, 457.60], ["M9", 9.64, 461.60],
    ["M9", 9.64, 488.80], ["M9", 9.64, 492.80], ["M9", 9.64, 496.80], ["M9", 9.64, 500.80], ["M9", 9.64, 504.80],
    ["M9", 9.64, 532.00], ["M9", 9.64, 536.00], ["M9", 9.64, 540.00], ["M9", 9.64, 544.00], ["M9", 9.64, 548.00],
    ["M9", 9.64, 575.20], ["M9", 9.64, 579.20], ["M9", 9.64, 583.20], ["M9", 9.64, 587.20], ["M9", 9.64, 591.20],
    ["M9", 9.64, 618.40], ["M9", 9.64, 622.40], ["M9", 9.64, 626.40], ["M9", 9.64, 630.40],
    ["M9", 52.84, 13.60], ["M9", 52.84, 17.60], ["M9", 52.84, 21.60], ["M9", 52.84, 25.60], ["M9", 52.84, 29.60],
    ["M9", 52.84, 56.80], ["M9", 52.84, 60.80], ["M9", 52.84, 64.80], ["M9", 52.84, 68.80], ["M9", 52.84, 72.80],
    ["M9", 52.84, 100.00], ["M9", 52.84, 104.00], ["M9", 52.84, 108.00], ["M9", 52.84, 112.00], ["M9", 52.84, 116.00],
    ["M9", 52.84, 143.20], ["M9", 52.84, 147.20], ["M9", 52.84, 151.20], ["M9", 52.84, 155.20], ["M9", 52.84, 159.20],
    ["M9", 52.84, 186.40], ["M9", 52.84, 190.40], ["M9", 52.84, 194.40], ["M9", 52.84, 198.40], ["M9", 52.84, 202.40],
    ["M9", 52.84, 229.60], ["M9", 52.84, 233.60], ["M9", 52.84, 237.60], ["M9", 52.84, 241.60], ["M9", 52.84, 245.60],
    ["M9", 52.84, 272.80], ["M9", 52.84, 276.80], ["M9", 52.84, 280.80], ["M9", 52.84, 284.80], ["M9", 52.84, 288.80],
    ["M9", 52.84, 316.00], ["M9", 52.84, 320.00], ["M9", 52.84, 324.00], ["M9", 52.84, 328.00], ["M9", 52.84, 332.00],
    ["M9", 52.84, 359.20], ["M9", 52.84, 363.20], ["M9", 52.84, 367.20], ["M9", 52.84, 371.20], ["M9", 52.84, 375.20],
    ["M9", 52.84, 402.40], ["M9", 52.84, 406.40], ["M9", 52.84, 410.40], ["M9", 52.84, 414.40], ["M9", 52.84, 418.40],
    ["M9", 52.84, 445.60], ["M9", 52.84, 449.60], ["M9", 52.84, 453.60], ["M9", 52.84, 457.60], ["M9", 52.84, 461.60],
    ["M9", 52.84, 488.80], ["M9", 52.84, 492.80], ["M9", 52.84, 496.80], ["M9", 52.84, 500.80], ["M9", 52.84, 504.80],
    ["M9", 52.84, 532.00], ["M9", 52.84, 536.00], ["M9", 52.84, 540.00], ["M9", 52.84, 544.00], ["M9", 52.84, 548.00],
    ["M9", 52.84, 575.20], ["M9", 52.84, 579.20], ["M9", 52.84, 583.20], ["M9", 52.84, 587.20], ["M9", 52.84, 591.20],
    ["M9", 52.84, 618.40], ["M9", 52.84, 622.40], ["M9", 52.84, 626.40], ["M9", 52.84, 630.40],
    ["M9", 96.04, 13.60], ["M9", 96.04, 17.60], ["M9", 96.04, 21.60], ["M9", 96.04, 25.60], ["M9", 96.04, 29.60],
    ["M9", 96.04, 56.80], ["M9", 96.04, 60.80], ["M9", 96.04, 64.80], ["M9", 96.04, 68.80], ["M9", 96.04, 72.80],
    ["M9", 96.04, 100.00], ["M9", 96.04, 104.00], ["M9", 96.04, 108.00], ["M9", 96.04, 112.00], ["M9", 96.04, 116.00],
    ["M9", 96.04, 143.20], ["M9", 96.04, 147.20], ["M9", 96.04, 151.20], ["M9", 96.04, 155.20], ["M9", 96.04, 159.20],
    ["M9", 96.04, 186.40], ["M9", 96.04, 190.40], ["M9", 96.04, 194.40], ["M9", 96.04, 198.40], ["M9", 96.04, 202.40],
    ["M9", 96.04, 229.60], ["M9", 96.04, 233.60], ["M9", 96.04, 237.60], ["M9", 96.04, 241.60], ["M9", 96.04, 245.60],
    ["M9", 96.04, 272.80], ["M9", 96.04, 276.80], ["M9", 96.04, 280.80], ["M9", 96.04, 284.80], ["M9", 96.04, 288.80],
    ["M9", 96.04, 316.00], ["M9", 96.04, 320.00], ["M9", 96.04, 324.00], ["M9", 96.04, 328.00], ["M9", 96.04, 332.00],
    ["M9", 96.04, 359.20], ["M9", 96.04, 363.20], ["M9", 96.04, 367.20], ["M9", 96.04, 371.20], ["M9", 96.04, 375.20],
    ["M9", 96.04, 402.40], ["M9", 96.04, 406.40], ["M9", 96.04, 410.40], ["M9", 96.04, 414.40], ["M9", 96.04, 418.40],
    ["M9", 96.04, 445.60], ["M9", 96.04, 449.60], ["M9", 96.04, 453.60], ["M9", 96.04, 457.60], ["M9", 96.04, 461.60],
    ["M9", 96.04, 488.80], ["M9", 96.04, 492.80], ["M9", 96.04, 496.80], ["M9", 96.04, 500.80], ["M9", 96.04, 504.80],
    ["M9", 96.04, 532.00], ["M9", 96.04, 536.00], ["M9", 96.04, 540.00], ["M9", 96.04, 544.00], ["M9", 96.04, 548.00],
    ["M9", 96.04, 575.20], ["M9", 96.04, 579.20], ["M9", 96.04, 583.20], ["M9", 96.04, 587.20], ["M9", 96.04, 591.20],
    ["M9", 96.04, 618.40], ["M9", 96.04, 622.40], ["M9", 96.04, 626.40], ["M9", 96.04, 630.40],
    ["M9", 139.24, 13.60], ["M9", 139.24, 17.60], ["M9", 139.24, 21.60], ["M9", 139.24, 25.60], ["M9", 139.24, 29.60],
    ["M9", 139.24, 56.80], ["M9", 139.24, 60.80], ["M9", 139.24, 64.80], ["M9", 139.24, 68.80], ["M9", 139.24, 72.80],
    ["M9", 139.24, 100.00], ["M9", 139.24, 104.00], ["M9", 139.24, 108.00], ["M9", 139.24, 112.00], ["M9", 139.24, 116.00],
    ["M9", 182.44, 13.60], ["M9", 182.44, 17.60], ["M9", 182.44, 21.60], ["M9", 182.44, 25.60], ["M9", 182.44, 29.60],
    ["M9", 182.44, 56.80], ["M9", 182.44, 60.80], ["M9", 182.44, 64.80], ["M9", 182.44, 68.80], ["M9", 182.44, 72.80],
    ["M9", 182.44, 100.00], ["M9", 182.44, 104.00], ["M9", 182.44, 108.00], ["M9", 182.44, 112.00], ["M9", 182.44, 116.00],
]
# VSS: 34 bumps
sources.VSS = [
    ["M9", 28.54, 35.20], ["M9", 28.54, 39.20], ["M9", 28.54, 43.20], ["M9", 28.54, 47.20], ["M9", 28.54, 51.20],
    ["M9", 28.54, 78.40], ["M9", 28.54, 82.40], ["M9", 28.54, 86.40], ["M9", 28.54, 90.40], ["M9", 28.54, 94.40],
    ["M9", 28.54, 121.60], ["M9", 28.54, 125.60], ["M9", 28.54, 129.60], ["M9", 28.54, 133.60], ["M9", 28.54, 137.60],
    ["M9", 28.54, 164.80], ["M9", 28.54, 168.80], ["M9", 28.54, 172.80], ["M9", 28.54, 176.80], ["M9", 28.54, 180.80],
    ["M9", 28.54, 208.00], ["M9", 28.54, 212.00], ["M9", 28.54, 216.00], ["M9", 28.54, 220.00], ["M9", 28.54, 224.00],
    ["M9", 28.54, 251.20], ["M9", 28.54, 255.20], ["M9", 28.54, 259.20], ["M9", 28.54, 263.20], ["M9", 28.54, 267.20],
    ["M9", 28.54, 294.40], ["M9", 28.54, 298.40], ["M9", 28.54, 302.40], ["M9", 28.54, 306.40], ["M9", 28.54, 310.40],
    ["M9", 28.54, 337.60], ["M9", 28.54, 341.60], ["M9", 28.54, 345.60], ["M9", 28.54, 349.60], ["M9", 28.54, 353.60],
    ["M9", 28.54, 380.80], ["M9", 28.54, 384.80], ["M9", 28.54, 388.80], ["M9", 28.54, 392.80], ["M9", 28.54, 396.80],
    ["M9", 28.54, 424.00], ["M9", 28.54, 428.00], ["M9", 28.54, 432.00], ["M9", 28.54, 436.00], ["M9", 28.54, 440.00],
    ["M9", 28.54, 467.20], ["M9", 28.54, 471.20], ["M9", 28.54, 475.20], ["M9", 28.54, 479.20], ["M9", 28.54, 483.20],
    ["M9", 28.54, 510.40], ["M9", 28.54, 514.40], ["M9", 28.54, 518.40], ["M9", 28.54, 522.40], ["M9", 28.54, 526.40],
    ["M9", 28.54, 553.60], ["M9", 28.54, 557.60], ["M9", 28.54, 561.60], ["M9", 28.54, 565.60], ["M9", 28.54, 569.60],
    ["M9", 28.54, 596.80], ["M9", 28.54, 600.80], ["M9", 28.54, 604.80], ["M9", 28.54, 608.80], ["M9", 28.54, 612.80],
    ["M9", 71.74, 35.20], ["M9", 71.74, 39.20], ["M9", 71.74, 43.20], ["M9", 71.74, 47.20], ["M9", 71.74, 51.20],
    ["M9", 71.74, 78.40], ["M9", 71.74, 82.40], ["M9", 71.74, 86.40], ["M9", 71.74, 90.40], ["M9", 71.74, 94.40],
    ["M9", 71.74, 121.60], ["M9", 71.74, 125.60], ["M9", 71.74, 129.60], ["M9", 71.74, 133.60], ["M9", 71.74, 137.60],
    ["M9", 71.74, 164.80], ["M9", 71.74, 168.80], ["M9", 71.74, 172.80], ["M9", 71.74, 176.80], ["M9", 71.74, 180.80],
    ["M9", 71.74, 208.00], ["M9", 71.74, 212.00], ["M9", 71.74, 216.00], ["M9", 71.74, 220.00], ["M9", 71.74, 224.00],
    ["M9", 71.74, 251.20], ["M9", 71.74, 255.20], ["M9", 71.74, 259.20], ["M9", 71.74, 263.20], ["M9", 71.74, 267.20],
    ["M9", 71.74, 294.40], ["M9", 71.74, 298.40], ["M9", 71.74, 302.40], ["M9", 71.74, 306.40], ["M9", 71.74, 310.40],
    ["M9", 71.74, 337.60], ["M9", 71.74, 341.60], ["M9", 71.74, 345.60], ["M9", 71.74, 349.60], ["M9", 71.74, 353.60],
    ["M9", 71.74, 380.80], ["M9", 71.74, 384.80], ["M9", 71.74, 388.80], ["M9", 71.74, 392.80], ["M9", 71.74, 396.80],
    ["M9", 71.74, 424.00], ["M9", 71.74, 428.00], ["M9", 71.74, 432.00], ["M9", 71.74, 436.00], ["M9", 71.74, 440.00],
    ["M9", 71.74, 467.20], ["M9", 71.74, 471.20], ["M9", 71.74, 475.20], ["M9", 71.74, 479.20], ["M9", 71.74, 483.20],
    ["M9", 71.74, 510.40], ["M9", 71.74, 514.40], ["M9", 71.74, 518.40], ["M9", 71.74, 522.40], ["M9", 71.74, 526.40],
    ["M9", 71.74, 553.60], ["M9", 71.74, 557.60], ["M9", 71.74, 561.60], ["M9", 71.74, 565.60], ["M9", 71.74, 569.60],
    ["M9", 71.74, 596.80], ["M9", 71.74, 600.80], ["M9", 71.74, 604.80], ["M9", 71.74, 608.80], ["M9", 71.74, 612.80],
    ["M9", 114.94, 35.20], ["M9", 114.94, 39.20], ["M9", 114.94, 43.20], ["M9", 114.94, 47.20], ["M9", 114.94, 51.20],
    ["M9", 114.94, 78.40], ["M9", 114.94, 82.40], ["M9", 114.94, 86.40], ["M9", 114.94, 90.40], ["M9", 114.94, 94.40],
    ["M9", 114.94, 121.60], ["M9", 114.94, 125.60], ["M9", 114.94, 129.60], ["M9", 114.94, 133.60], ["M9", 114.94, 137.60],
    ["M9", 158.14, 35.20], ["M9", 158.14, 39.20], ["M9", 158.14, 43.20], ["M9", 158.14, 47.20], ["M9", 158.14, 51.20],
    ["M9", 158.14, 78.40], ["M9", 158.14, 82.40], ["M9", 158.14, 86.40], ["M9", 158.14, 90.40], ["M9", 158.14, 94.40],
    ["M9", 158.14, 121.60], ["M9", 158.14, 125.60], ["M9", 158.14, 129.60], ["M9", 158.14, 133.60], ["M9", 158.14, 137.60],
]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every writable register bit lies in bits 15:0, so the upper half of the write data is not read"
