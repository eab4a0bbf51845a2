include = "signoff/sempach_vrf.limits.toml"
design = "designs/sempach_vrf.json"

# The lane's views that the layout was made with: the top's own early views until the lane flow
# has its routed ones (make passes those with -D).
[vars]
lane_lef = "build/sempach_vrf/lane_views/vrf_lane.lef"
lane_slow = "build/sempach_vrf/lane_views/vrf_lane_ss.lib"
lane_typical = "build/sempach_vrf/lane_views/vrf_lane_tt.lib"
lane_fast = "build/sempach_vrf/lane_views/vrf_lane_ff.lib"

[files]
synth = "build/sempach_vrf/synth.v"
def = "build/sempach_vrf/final.def"
gds = "build/sempach_vrf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sempach_vrf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sempach_vrf_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "vrf_lane"
lef = "$lane_lef"
gds = "build/vrf_lane/final.gds"
lib = { slow = "$lane_slow", typical = "$lane_typical", fast = "$lane_fast" }

[[allow]]
what = "unread_input"
names = ["uop_data[35]", "uop_data[48]", "uop_data[49]", "uop_data[50]", "uop_data[51]", "uop_data[52]", "uop_data[53]", "uop_data[54]", "uop_data[55]", "uop_data[56]", "uop_data[57]", "uop_data[58]", "uop_data[59]", "uop_data[60]", "uop_data[61]", "uop_data[62]", "uop_data[63]", "uop_data[64]", "uop_data[65]", "uop_data[66]", "uop_data[67]", "uop_data[68]", "uop_data[69]", "uop_data[70]", "uop_data[71]", "uop_data[72]", "uop_data[73]", "uop_data[74]", "uop_data[75]", "uop_data[76]", "uop_data[77]", "uop_data[78]", "uop_data[79]", "uop_data[80]", "uop_data[81]", "uop_data[82]", "uop_data[83]", "uop_data[84]", "uop_data[85]", "uop_data[86]", "uop_data[87]", "uop_data[88]", "uop_data[89]", "uop_data[90]", "uop_data[91]", "uop_data[92]", "uop_data[93]", "uop_data[94]", "uop_data[95]"]
reason = "the micro-op's reserved bit, pipe function and scalar or address fields, which the pipes and the memory pipe take from the vector control unit themselves (interface, micro-op link)"

[[allow]]
what = "unread_input"
names = ["penable", "paddr[0]", "paddr[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "APB registers are word-aligned and at most two bits wide, and an access starts on psel alone, so the access phase is seen through pready only"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's flops become scan flops and are stitched into chains 32 to 36 by the layout flow"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through vrf_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_core_regs.acknowledge", "u_core_regs.busy_q", "u_core_reset_sync.stage_2"]
reason = "the handshake's request and acknowledge, the busy flag and the core reset, each into a vrf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_write", "u_apb_regs.request_index", "u_apb_regs.request_wdata", "u_core_regs.acknowledge_error", "u_core_regs.acknowledge_rdata"]
reason = "the request fields are held unchanged while the request is up; the answer is loaded where the acknowledge rises, and the acknowledge falls only after the request, in a core reset too; each is taken only after its handshake bit has passed its synchronizer"

[power]
mode = "func"
sources.VDD = [
  ["M9", 17.0, 11.0], ["M9", 17.0, 17.0], ["M9", 17.0, 23.0],
  ["M9", 17.0, 61.0], ["M9", 17.0, 67.0], ["M9", 17.0, 73.0],
  ["M9", 17.0, 111.0], ["M9", 17.0, 117.0], ["M9", 17.0, 123.0],
  ["M9", 17.0, 161.0], ["M9", 17.0, 167.0], ["M9", 17.0, 173.0],
  ["M9", 17.0, 211.0], ["M9", 17.0, 217.0], ["M9", 17.0, 223.0],
  ["M9", 17.0, 261.0], ["M9", 17.0, 267.0], ["M9", 17.0, 273.0],
  ["M9", 17.0, 311.0], ["M9", 17.0, 317.0], ["M9", 17.0, 323.0],
  ["M9", 17.0, 361.0], ["M9", 17.0, 367.0], ["M9", 17.0, 373.0],
  ["M9", 17.0, 411.0], ["M9", 17.0, 417.0], ["M9", 17.0, 423.0],
  ["M9", 17.0, 461.0], ["M9", 17.0, 467.0], ["M9", 17.0, 473.0],
  ["M9", 17.0, 511.0], ["M9", 17.0, 517.0], ["M9", 17.0, 523.0],
  ["M9", 17.0, 561.0], ["M9", 17.0, 567.0], ["M9", 17.0, 573.0],
  ["M9", 67.0, 11.0], ["M9", 67.0, 17.0], ["M9", 67.0, 23.0],
  ["M9", 67.0, 61.0], ["M9", 67.0, 67.0], ["M9", 67.0, 73.0],
  ["M9", 67.0, 111.0], ["M9", 67.0, 117.0], ["M9", 67.0, 123.0],
  ["M9", 67.0, 161.0], ["M9", 67.0, 167.0], ["M9", 67.0, 173.0],
  ["M9", 67.0, 211.0], ["M9", 67.0, 217.0], ["M9", 67.0, 223.0],
  ["M9", 67.0, 261.0], ["M9", 67.0, 267.0], ["M9", 67.0, 273.0],
  ["M9", 67.0, 311.0], ["M9", 67.0, 317.0], ["M9", 67.0, 323.0],
  ["M9", 67.0, 361.0], ["M9", 67.0, 367.0], ["M9", 67.0, 373.0],
  ["M9", 67.0, 411.0], ["M9", 67.0, 417.0], ["M9", 67.0, 423.0],
  ["M9", 67.0, 461.0], ["M9", 67.0, 467.0], ["M9", 67.0, 473.0],
  ["M9", 67.0, 511.0], ["M9", 67.0, 517.0], ["M9", 67.0, 523.0],
  ["M9", 67.0, 561.0], ["M9", 67.0, 567.0], ["M9", 67.0, 573.0],
  ["M9", 117.0, 11.0], ["M9", 117.0, 17.0], ["M9", 117.0, 23.0],
  ["M9", 117.0, 61.0], ["M9", 117.0, 67.0], ["M9", 117.0, 73.0],
  ["M9", 117.0, 111.0], ["M9", 117.0, 117.0], ["M9", 117.0, 123.0],
  ["M9", 117.0, 161.0], ["M9", 117.0, 167.0], ["M9", 117.0, 173.0],
  ["M9", 117.0, 211.0], ["M9", 117.0, 217.0], ["M9", 117.0, 223.0],
  ["M9", 117.0, 261.0], ["M9", 117.0, 267.0], ["M9", 117.0, 273.0],
  ["M9", 117.0, 311.0], ["M9", 117.0, 317.0], ["M9", 117.0, 323.0],
  ["M9", 117.0, 361.0], ["M9", 117.0, 367.0], ["M9", 117.0, 373.0],
  ["M9", 117.0, 411.0], ["M9", 117.0, 417.0], ["M9", 117.0, 423.0],
  ["M9", 117.0, 461.0], ["M9", 117.0, 467.0], ["M9", 117.0, 473.0],
  ["M9", 117.0, 511.0], ["M9", 117.0, 517.0], ["M9", 117.0, 523.0],
  ["M9", 117.0, 561.0], ["M9", 117.0, 567.0], ["M9", 117.0, 573.0],
  ["M9", 167.0, 11.0], ["M9", 167.0, 17.0], ["M9", 167.0, 23.0],
  ["M9", 167.0, 61.0], ["M9", 167.0, 67.0], ["M9", 167.0, 73.0],
  ["M9", 167.0, 111.0], ["M9", 167.0, 117.0], ["M9", 167.0, 123.0],
  ["M9", 167.0, 161.0], ["M9", 167.0, 167.0], ["M9", 167.0, 173.0],
  ["M9", 167.0, 211.0], ["M9", 167.0, 217.0], ["M9", 167.0, 223.0],
  ["M9", 167.0, 261.0], ["M9", 167.0, 267.0], ["M9", 167.0, 273.0],
  ["M9", 167.0, 311.0], ["M9", 167.0, 317.0], ["M9", 167.0, 323.0],
  ["M9", 167.0, 361.0], ["M9", 167.0, 367.0], ["M9", 167.0, 373.0],
  ["M9", 167.0, 411.0], ["M9", 167.0, 417.0], ["M9", 167.0, 423.0],
  ["M9", 167.0, 461.0], ["M9", 167.0, 467.0], ["M9", 167.0, 473.0],
  ["M9", 167.0, 511.0], ["M9", 167.0, 517.0], ["M9", 167.0, 523.0],
  ["M9", 167.0, 561.0], ["M9", 167.0, 567.0], ["M9", 167.0, 573.0],
  ["M9", 217.0, 11.0], ["M9", 217.0, 17.0], ["M9", 217.0, 23.0],
  ["M9", 217.0, 61.0], ["M9", 217.0, 67.0], ["M9", 217.0, 73.0],
  ["M9", 217.0, 111.0], ["M9", 217.0, 117.0], ["M9", 217.0, 123.0],
  ["M9", 217.0, 161.0], ["M9", 217.0, 167.0], ["M9", 217.0, 173.0],
  ["M9", 217.0, 211.0], ["M9", 217.0, 217.0], ["M9", 217.0, 223.0],
  ["M9", 217.0, 261.0], ["M9", 217.0, 267.0], ["M9", 217.0, 273.0],
  ["M9", 217.0, 311.0], ["M9", 217.0, 317.0], ["M9", 217.0, 323.0],
  ["M9", 217.0, 361.0], ["M9", 217.0, 367.0], ["M9", 217.0, 373.0],
  ["M9", 217.0, 411.0], ["M9", 217.0, 417.0], ["M9", 217.0, 423.0],
  ["M9", 217.0, 461.0], ["M9", 217.0, 467.0], ["M9", 217.0, 473.0],
  ["M9", 217.0, 511.0], ["M9", 217.0, 517.0], ["M9", 217.0, 523.0],
  ["M9", 217.0, 561.0], ["M9", 217.0, 567.0], ["M9", 217.0, 573.0],
  ["M9", 267.0, 11.0], ["M9", 267.0, 17.0], ["M9", 267.0, 23.0],
  ["M9", 267.0, 61.0], ["M9", 267.0, 67.0], ["M9", 267.0, 73.0],
  ["M9", 267.0, 111.0], ["M9", 267.0, 117.0], ["M9", 267.0, 123.0],
  ["M9", 267.0, 161.0], ["M9", 267.0, 167.0], ["M9", 267.0, 173.0],
  ["M9", 267.0, 211.0], ["M9", 267.0, 217.0], ["M9", 267.0, 223.0],
  ["M9", 267.0, 261.0], ["M9", 267.0, 267.0], ["M9", 267.0, 273.0],
  ["M9", 267.0, 311.0], ["M9", 267.0, 317.0], ["M9", 267.0, 323.0],
  ["M9", 267.0, 361.0], ["M9", 267.0, 367.0], ["M9", 267.0, 373.0],
  ["M9", 267.0, 411.0], ["M9", 267.0, 417.0], ["M9", 267.0, 423.0],
  ["M9", 267.0, 461.0], ["M9", 267.0, 467.0], ["M9", 267.0, 473.0],
  ["M9", 267.0, 511.0], ["M9", 267.0, 517.0], ["M9", 267.0, 523.0],
  ["M9", 267.0, 561.0], ["M9", 267.0, 567.0], ["M9", 267.0, 573.0],
]
sources.VSS = [
  ["M9", 42.0, 36.0], ["M9", 42.0, 42.0], ["M9", 42.0, 48.0],
  ["M9", 42.0, 86.0], ["M9", 42.0, 92.0], ["M9", 42.0, 98.0],
  ["M9", 42.0, 136.0], ["M9", 42.0, 142.0], ["M9", 42.0, 148.0],
  ["M9", 42.0, 186.0], ["M9", 42.0, 192.0], ["M9", 42.0, 198.0],
  ["M9", 42.0, 236.0], ["M9", 42.0, 242.0], ["M9", 42.0, 248.0],
  ["M9", 42.0, 286.0], ["M9", 42.0, 292.0], ["M9", 42.0, 298.0],
  ["M9", 42.0, 336.0], ["M9", 42.0, 342.0], ["M9", 42.0, 348.0],
  ["M9", 42.0, 386.0], ["M9", 42.0, 392.0], ["M9", 42.0, 398.0],
  ["M9", 42.0, 436.0], ["M9", 42.0, 442.0], ["M9", 42.0, 448.0],
  ["M9", 42.0, 486.0], ["M9", 42.0, 492.0], ["M9", 42.0, 498.0],
  ["M9", 42.0, 536.0], ["M9", 42.0, 542.0], ["M9", 42.0, 548.0],
  ["M9", 92.0, 36.0], ["M9", 92.0, 42.0], ["M9", 92.0, 48.0],
  ["M9", 92.0, 86.0], ["M9", 92.0, 92.0], ["M9", 92.0, 98.0],
  ["M9", 92.0, 136.0], ["M9", 92.0, 142.0], ["M9", 92.0, 148.0],
  ["M9", 92.0, 186.0], ["M9", 92.0, 192.0], ["M9", 92.0, 198.0],
  ["M9", 92.0, 236.0], ["M9", 92.0, 242.0], ["M9", 92.0, 248.0],
  ["M9", 92.0, 286.0], ["M9", 92.0, 292.0], ["M9", 92.0, 298.0],
  ["M9", 92.0, 336.0], ["M9", 92.0, 342.0], ["M9", 92.0, 348.0],
  ["M9", 92.0, 386.0], ["M9", 92.0, 392.0], ["M9", 92.0, 398.0],
  ["M9", 92.0, 436.0], ["M9", 92.0, 442.0], ["M9", 92.0, 448.0],
  ["M9", 92.0, 486.0], ["M9", 92.0, 492.0], ["M9", 92.0, 498.0],
  ["M9", 92.0, 536.0], ["M9", 92.0, 542.0], ["M9", 92.0, 548.0],
  ["M9", 142.0, 36.0], ["M9", 142.0, 42.0], ["M9", 142.0, 48.0],
  ["M9", 142.0, 86.0], ["M9", 142.0, 92.0], ["M9", 142.0, 98.0],
  ["M9", 142.0, 136.0], ["M9", 142.0, 142.0], ["M9", 142.0, 148.0],
  ["M9", 142.0, 186.0], ["M9", 142.0, 192.0], ["M9", 142.0, 198.0],
  ["M9", 142.0, 236.0], ["M9", 142.0, 242.0], ["M9", 142.0, 248.0],
  ["M9", 142.0, 286.0], ["M9", 142.0, 292.0], ["M9", 142.0, 298.0],
  ["M9", 142.0, 336.0], ["M9", 142.0, 342.0], ["M9", 142.0, 348.0],
  ["M9", 142.0, 386.0], ["M9", 142.0, 392.0], ["M9", 142.0, 398.0],
  ["M9", 142.0, 436.0], ["M9", 142.0, 442.0], ["M9", 142.0, 448.0],
  ["M9", 142.0, 486.0], ["M9", 142.0, 492.0], ["M9", 142.0, 498.0],
  ["M9", 142.0, 536.0], ["M9", 142.0, 542.0], ["M9", 142.0, 548.0],
  ["M9", 192.0, 36.0], ["M9", 192.0, 42.0], ["M9", 192.0, 48.0],
  ["M9", 192.0, 86.0], ["M9", 192.0, 92.0], ["M9", 192.0, 98.0],
  ["M9", 192.0, 136.0], ["M9", 192.0, 142.0], ["M9", 192.0, 148.0],
  ["M9", 192.0, 186.0], ["M9", 192.0, 192.0], ["M9", 192.0, 198.0],
  ["M9", 192.0, 236.0], ["M9", 192.0, 242.0], ["M9", 192.0, 248.0],
  ["M9", 192.0, 286.0], ["M9", 192.0, 292.0], ["M9", 192.0, 298.0],
  ["M9", 192.0, 336.0], ["M9", 192.0, 342.0], ["M9", 192.0, 348.0],
  ["M9", 192.0, 386.0], ["M9", 192.0, 392.0], ["M9", 192.0, 398.0],
  ["M9", 192.0, 436.0], ["M9", 192.0, 442.0], ["M9", 192.0, 448.0],
  ["M9", 192.0, 486.0], ["M9", 192.0, 492.0], ["M9", 192.0, 498.0],
  ["M9", 192.0, 536.0], ["M9", 192.0, 542.0], ["M9", 192.0, 548.0],
  ["M9", 242.0, 36.0], ["M9", 242.0, 42.0], ["M9", 242.0, 48.0],
  ["M9", 242.0, 86.0], ["M9", 242.0, 92.0], ["M9", 242.0, 98.0],
  ["M9", 242.0, 136.0], ["M9", 242.0, 142.0], ["M9", 242.0, 148.0],
  ["M9", 242.0, 186.0], ["M9", 242.0, 192.0], ["M9", 242.0, 198.0],
  ["M9", 242.0, 236.0], ["M9", 242.0, 242.0], ["M9", 242.0, 248.0],
  ["M9", 242.0, 286.0], ["M9", 242.0, 292.0], ["M9", 242.0, 298.0],
  ["M9", 242.0, 336.0], ["M9", 242.0, 342.0], ["M9", 242.0, 348.0],
  ["M9", 242.0, 386.0], ["M9", 242.0, 392.0], ["M9", 242.0, 398.0],
  ["M9", 242.0, 436.0], ["M9", 242.0, 442.0], ["M9", 242.0, 448.0],
  ["M9", 242.0, 486.0], ["M9", 242.0, 492.0], ["M9", 242.0, 498.0],
  ["M9", 242.0, 536.0], ["M9", 242.0, 542.0], ["M9", 242.0, 548.0],
]
