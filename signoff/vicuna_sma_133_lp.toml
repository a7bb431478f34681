include = "signoff/vicuna_sma_133_lp.limits.toml"
design = "grade/vicuna_sma_133_lp.json"

# Release 1.6: release 1.4 with a root clock gate and the reset edges mended, laid out anew with spare cells

[files]
synth = "build/lp/synth/vicuna_sma.v"
def = "build/lp/flow/final.def"
gds = "build/lp/flow/final.gds"

# Release 1.6 takes the grade's place in the chip
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 takes the grade's place in the chip, whose outline, ports, pins and pin order are release 1.0's; its cells, spare cells, clock tree with the root gate and wires are laid out anew, with the macros at release 1.0's places"

[[mode]]
name = "func"
sdc = ["constraints/vicuna_sma_133_lp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vicuna_sma_133_lp_shift.sdc"]

# ports outside the specification's budgets: scan in both modes, every port in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drive and load of every port, in both modes
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits [1:0] are ignored, since every register is a 32-bit word (interface, Ports)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has write bits [7:5] or [31:16]: CTRL holds [0] and CONFIG [4:0] and [15:8] (interface, APB registers)"

# clk and pclk crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.enable"]
to = ["u_sequencer.u_enable_sync.sync_stage1_q"]
reason = "CTRL.ENABLE enters the clk domain through the two-stage synchronizer u_sequencer.u_enable_sync (specification, Clocks, resets and modes)"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.record_toggle"]
to = ["u_apb_regs.u_toggle_sync.sync_stage1_q"]
reason = "each record toggles record_toggle, which enters the pclk domain through the two-stage synchronizer u_apb_regs.u_toggle_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.average", "u_apb_regs.window", "u_apb_regs.first_bin"]
to = ["u_sequencer.interval_average", "u_sequencer.interval_window", "u_sequencer.interval_first_bin"]
gated_by = ["u_sequencer.u_enable_sync.sync_stage2_q"]
reason = "CONFIG is quasi-static: it changes only while ENABLE is 0, and the core copies it only while the synchronized ENABLE is 1, at least 80 ns after the last write (specification, Clocks, resets and modes)"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.record_sequence"]
to = ["u_apb_regs.last_sequence"]
gated_by = ["u_apb_regs.u_toggle_sync.sync_stage2_q"]
reason = "the record sequence is held around each toggle and taken into LAST_SEQUENCE only on the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.sync_stage1_q", "u_core_reset_sync.sync_stage2_q", "u_core_reset_sync.sync_stage3_q", "u_core_reset_pclk_sync.catch_q", "u_core_reset_pclk_sync.sync_stage1_q", "u_core_reset_pclk_sync.sync_stage2_q", "u_apb_reset_sync.sync_stage1_q", "u_apb_reset_sync.sync_stage2_q", "u_apb_reset_sync.sync_stage3_q"]
modes = ["func"]
reason = "rst_n is sampled by the core reset synchronizer in clk, and for the status receiver it clears the catch register of u_core_reset_pclk_sync, whose stages sample it in pclk; with presetn it clears every stage of the three synchronizers as the chip reset (specification, Clocks, resets and modes)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.sync_stage1_q", "u_apb_reset_sync.sync_stage2_q", "u_apb_reset_sync.sync_stage3_q", "u_core_reset_sync.sync_stage1_q", "u_core_reset_sync.sync_stage2_q", "u_core_reset_sync.sync_stage3_q", "u_core_reset_pclk_sync.sync_stage1_q", "u_core_reset_pclk_sync.sync_stage2_q", "u_sequencer.u_enable_sync.sync_stage1_q"]
modes = ["func"]
reason = "presetn is sampled by the APB reset synchronizer in pclk and gates ENABLE into its synchronizer in clk; with rst_n it clears every stage of the three synchronizers as the chip reset (specification, Clocks, resets and modes)"

# scan chains and their ports are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

[power]
workload = "test=workload,reset_edge=3,period_ns=7.5"
# The chip's TopMetal2 grid is not known yet, so each TopMetal1 strap is fed
# only where a TopMetal2 strap along the south and north edges would cross it,
# the sparsest feed that the chip can give.
sources.VDD = [
    ["TopMetal1", 38.0, 12.0],
    ["TopMetal1", 38.0, 1184.0],
    ["TopMetal1", 113.6, 12.0],
    ["TopMetal1", 113.6, 1184.0],
    ["TopMetal1", 189.2, 12.0],
    ["TopMetal1", 189.2, 1184.0],
    ["TopMetal1", 264.8, 12.0],
    ["TopMetal1", 264.8, 1184.0],
    ["TopMetal1", 340.4, 12.0],
    ["TopMetal1", 340.4, 1184.0],
    ["TopMetal1", 416.0, 12.0],
    ["TopMetal1", 416.0, 1184.0],
    ["TopMetal1", 491.6, 12.0],
    ["TopMetal1", 491.6, 1184.0],
    ["TopMetal1", 567.2, 12.0],
    ["TopMetal1", 567.2, 1184.0],
    ["TopMetal1", 642.8, 12.0],
    ["TopMetal1", 642.8, 1184.0],
    ["TopMetal1", 718.4, 12.0],
    ["TopMetal1", 718.4, 1184.0],
    ["TopMetal1", 794.0, 12.0],
    ["TopMetal1", 794.0, 1184.0],
    ["TopMetal1", 869.6, 12.0],
    ["TopMetal1", 869.6, 1184.0],
    ["TopMetal1", 945.2, 12.0],
    ["TopMetal1", 945.2, 1184.0],
    ["TopMetal1", 1020.8, 12.0],
    ["TopMetal1", 1020.8, 1184.0],
    ["TopMetal1", 1096.4, 12.0],
    ["TopMetal1", 1096.4, 1184.0],
    ["TopMetal1", 1172.0, 12.0],
    ["TopMetal1", 1172.0, 1184.0],
    ["TopMetal1", 1247.6, 12.0],
    ["TopMetal1", 1247.6, 1184.0],
    ["TopMetal1", 1323.2, 12.0],
    ["TopMetal1", 1323.2, 1184.0],
    ["TopMetal1", 1398.8, 12.0],
    ["TopMetal1", 1398.8, 1184.0],
    ["TopMetal1", 1474.4, 12.0],
    ["TopMetal1", 1474.4, 1184.0],
    ["TopMetal1", 1550.0, 12.0],
    ["TopMetal1", 1550.0, 1184.0],
    ["TopMetal1", 1625.6, 12.0],
    ["TopMetal1", 1625.6, 1184.0],
    ["TopMetal1", 1701.2, 12.0],
    ["TopMetal1", 1701.2, 1184.0],
    ["TopMetal1", 1776.8, 12.0],
    ["TopMetal1", 1776.8, 1184.0],
    ["TopMetal1", 1852.4, 12.0],
    ["TopMetal1", 1852.4, 1184.0],
    ["TopMetal1", 1928.0, 12.0],
    ["TopMetal1", 1928.0, 1184.0],
    ["TopMetal1", 2003.6, 12.0],
    ["TopMetal1", 2003.6, 1184.0],
    ["TopMetal1", 2079.2, 12.0],
    ["TopMetal1", 2079.2, 1184.0],
    ["TopMetal1", 2154.8, 12.0],
    ["TopMetal1", 2154.8, 1184.0],
    ["TopMetal1", 2230.4, 12.0],
    ["TopMetal1", 2230.4, 1184.0],
    ["TopMetal1", 2306.0, 12.0],
    ["TopMetal1", 2306.0, 1184.0],
]
sources.VSS = [
    ["TopMetal1", 30.0, 12.0],
    ["TopMetal1", 30.0, 1184.0],
    ["TopMetal1", 105.6, 12.0],
    ["TopMetal1", 105.6, 1184.0],
    ["TopMetal1", 181.2, 12.0],
    ["TopMetal1", 181.2, 1184.0],
    ["TopMetal1", 256.8, 12.0],
    ["TopMetal1", 256.8, 1184.0],
    ["TopMetal1", 332.4, 12.0],
    ["TopMetal1", 332.4, 1184.0],
    ["TopMetal1", 408.0, 12.0],
    ["TopMetal1", 408.0, 1184.0],
    ["TopMetal1", 483.6, 12.0],
    ["TopMetal1", 483.6, 1184.0],
    ["TopMetal1", 559.2, 12.0],
    ["TopMetal1", 559.2, 1184.0],
    ["TopMetal1", 634.8, 12.0],
    ["TopMetal1", 634.8, 1184.0],
    ["TopMetal1", 710.4, 12.0],
    ["TopMetal1", 710.4, 1184.0],
    ["TopMetal1", 786.0, 12.0],
    ["TopMetal1", 786.0, 1184.0],
    ["TopMetal1", 861.6, 12.0],
    ["TopMetal1", 861.6, 1184.0],
    ["TopMetal1", 937.2, 12.0],
    ["TopMetal1", 937.2, 1184.0],
    ["TopMetal1", 1012.8, 12.0],
    ["TopMetal1", 1012.8, 1184.0],
    ["TopMetal1", 1088.4, 12.0],
    ["TopMetal1", 1088.4, 1184.0],
    ["TopMetal1", 1164.0, 12.0],
    ["TopMetal1", 1164.0, 1184.0],
    ["TopMetal1", 1239.6, 12.0],
    ["TopMetal1", 1239.6, 1184.0],
    ["TopMetal1", 1315.2, 12.0],
    ["TopMetal1", 1315.2, 1184.0],
    ["TopMetal1", 1390.8, 12.0],
    ["TopMetal1", 1390.8, 1184.0],
    ["TopMetal1", 1466.4, 12.0],
    ["TopMetal1", 1466.4, 1184.0],
    ["TopMetal1", 1542.0, 12.0],
    ["TopMetal1", 1542.0, 1184.0],
    ["TopMetal1", 1617.6, 12.0],
    ["TopMetal1", 1617.6, 1184.0],
    ["TopMetal1", 1693.2, 12.0],
    ["TopMetal1", 1693.2, 1184.0],
    ["TopMetal1", 1768.8, 12.0],
    ["TopMetal1", 1768.8, 1184.0],
    ["TopMetal1", 1844.4, 12.0],
    ["TopMetal1", 1844.4, 1184.0],
    ["TopMetal1", 1920.0, 12.0],
    ["TopMetal1", 1920.0, 1184.0],
    ["TopMetal1", 1995.6, 12.0],
    ["TopMetal1", 1995.6, 1184.0],
    ["TopMetal1", 2071.2, 12.0],
    ["TopMetal1", 2071.2, 1184.0],
    ["TopMetal1", 2146.8, 12.0],
    ["TopMetal1", 2146.8, 1184.0],
    ["TopMetal1", 2222.4, 12.0],
    ["TopMetal1", 2222.4, 1184.0],
    ["TopMetal1", 2298.0, 12.0],
    ["TopMetal1", 2298.0, 1184.0],
]

# the cell checks and the root gate checks bind to clock gates, units and macros inside the design, which only an
# extra bench may do
[[extra_bench]]
top = "vicuna_sma_tb"
files = ["build/lp/src/tb/vicuna_sma_tb.sv"]
defines = ["CELL_CHECKS"]
plusargs = ["+test=core_reset +reset_edge=3 +period_ns=7.5", "+test=control +reset_edge=3 +period_ns=7.5", "+test=edge_bins +seed=7 +reset_edge=3 +period_ns=7.5", "+test=reconfigure +reset_edge=3 +period_ns=7.5", "+test=root +reset_edge=3 +period_ns=7.5", "+test=workload +reset_edge=3 +period_ns=7.5"]

# ENABLE cleared right after an interval's last word, which the design's run list has no room for
[[extra_bench]]
top = "vicuna_sma_tb"
files = ["build/lp/src/tb/vicuna_sma_tb.sv"]
plusargs = ["+test=late_disable +reset_edge=3 +period_ns=7.5"]

# each reset alone between edges: ports and status change only at their clock's edges, and bind probes inside the
# design check the logic behind each port
[[extra_bench]]
top = "reset_edges_tb"
files = ["build/lp/src/tb/reset_edges_tb.sv"]
plusargs = ["+period_ns=7.5"]

[[coverage.exclude]]
module = "sma_accumulate"
text = ["if (sum[32] != sum[31]) begin", "add_saturate = sum[32] ? 32'h8000_0000 : 32'h7fff_ffff;"]
reason = "saturation cannot be reached for N up to 16: sixteen products of at most 2^26 sum to at most 2^30 (specification, Accumulation); the logic stays because the requirements ask for saturating accumulation"

[[coverage.exclude]]
module = "sma_accumulate"
text = ["if (issue_tag.words == 2'd2) begin", "if (sum_tag.words == 2'd2) begin", "entry_address[tail] <= push_a ? sum_address : sum_address_b;", "entry_data[tail] <= push_a ? sum_a : sum_b;"]
reason = "a cycle carries two words only with two lanes, and the block is built with LANES = 1"

[[coverage.exclude]]
module = "sma_fp16"
text = ["end else if (norm_overflow_q) begin"]
reason = "no reachable quotient overflows binary16: the largest record value is 2^14 (specification, Band average and binary16)"

[[coverage.exclude]]
module = "sma_svd"
text = ["end else if (term_rounded < -34'sd32768) begin", "end else if (normal_rounded[row] < -17'sd32767) begin"]
reason = "the clamps act only on inputs that no accumulation produces, since every off-diagonal term of a positive semidefinite matrix is at most its largest diagonal term (specification, SVD engine)"

[[coverage.exclude]]
module = "sma_sequencer"
text = ["default: begin"]
reason = "the state registers hold only the listed encodings"
