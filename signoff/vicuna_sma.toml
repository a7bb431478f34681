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
