include = "signoff/vrf_lane.limits.toml"
design = "designs/vrf_lane.json"

[files]
synth = "build/vrf_lane/synth.v"
def = "build/vrf_lane/final.def"
gds = "build/vrf_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vrf_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf_lane_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's clock gates take their test enable from scan_en, so test_mode only passes the interface's shift mode through to its case analysis"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the lane's flops become scan flops after the floorplan and are stitched into four chains by location after global placement"

# Lane budgets, counted from the mean clock arrival at the lane's registers (doc/budgets.rst).
[[timing.port]]
name = ["fma_*", "alu_*"]
modes = ["func"]
input_ns = [-0.05, 0.5]
output_ns = [-0.02, 0.525]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = ["spine_uop_data*", "spine_ld_data*"]
modes = ["func"]
input_ns = [-0.045, 0.3]
output_ns = [-0.005, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = ["spine_rst_n", "spine_uop_valid", "spine_ld_valid", "spine_st_credit"]
modes = ["func"]
input_ns = [-0.03, 0.625]
output_ns = [-0.005, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = ["spine_done*", "spine_ld_credit", "spine_st_valid", "spine_st_data*"]
modes = ["func"]
input_ns = [-0.03, 0.625]
output_ns = [-0.005, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = ["scan_*", "test_mode", "clk"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"
