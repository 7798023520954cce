# Elbaite-PTM log lane: sign-off configuration
include = "signoff/ptm_lane.limits.toml"
design = "designs/ptm_lane.json"
patience = 3

[files]
synth = "build/ptm_lane/1_synth.v"
odb = "build/ptm_lane/6_final.odb"
gds = "build/ptm_lane/6_final.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/ptm_lane_func.sdc"]

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/ptm_lane_shift.sdc"]

# the top's memories, simulated where the lane is tested in place
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones and are stitched into two chains after placement"

# the lane's own bench drives its ports directly, so it reaches the moment saturation that
# 512-bin snapshots never do, and it checks rv_last, which the top leaves open
[[extra_bench]]
top = "ptm_lane_tb"
files = ["tb/ptm_lane_tb.sv"]
plusargs = ["+test=lane"]

[power]
workload = "test=sustained"

# lane ports: the top's registers leave 565 ps of each cycle to the lane side
[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# arms that no input reaches, with the bounds derived in the specification
[[coverage.exclude]]
module = "ptm_lane_derotate"
text = ["if (quotient > (SUM_WIDTH-SHIFT+1)'(OUT_MAX))", "else if (quotient < (SUM_WIDTH-SHIFT+1)'(OUT_MIN))", "else if (rounded[index] == OUT_MIN)"]
reason = "parts of at most 4,096 times |cos| + |sin| of at most 46,344 over all phases round to at most 92,688 in magnitude, so neither 18-bit limit nor -131,072 is ever reached (Elbaite-PTM specification, Common phase removal)"

[[coverage.exclude]]
module = "ptm_lane_log"
text = ["else if (rounded < 0)", "else if (rounded > 17'sd32768)"]
reason = "the half angle of every reachable input lies between 3 and 2^20 + 7 LSB, which rounds to 0 to 2^15 (Elbaite-PTM specification, Matrix logarithm)"

[[coverage.exclude]]
module = "ptm_lane_log"
text = ["else if (rounded < -21'sd32768)"]
reason = "theta is at most 2^15 and n at least -2^14 after their clamps, so theta n rounds to -32,768 at the lowest (Elbaite-PTM specification, Matrix logarithm)"
