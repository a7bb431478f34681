include = "signoff/vicuna_sma.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vicuna_sma.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vicuna_sma_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vicuna_sma_shift.sdc"]

# ports outside the specification's budgets: scan in both modes, every port in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.667]
output_ns = [0.0, 1.667]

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
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has write bits [7:4] or [31:16]: CTRL holds [0] and CONFIG [3:0] and [15:8] (interface, APB registers)"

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
from = ["u_apb_regs.average", "u_apb_regs.first_bin"]
to = ["u_sequencer.interval_average", "u_sequencer.interval_first_bin"]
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
to = ["u_core_reset_sync.sync_stage1_q", "u_core_reset_sync.sync_stage2_q", "u_core_reset_pclk_sync.sync_stage1_q", "u_core_reset_pclk_sync.sync_stage2_q"]
modes = ["func"]
reason = "rst_n is released through the core reset synchronizer in clk, and through u_core_reset_pclk_sync in pclk for the status receiver"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.sync_stage1_q", "u_apb_reset_sync.sync_stage2_q"]
modes = ["func"]
reason = "presetn is released through the APB reset synchronizer in pclk"

# scan chains and their ports are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

[power]
workload = "test=workload"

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
