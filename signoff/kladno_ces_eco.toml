include = "signoff/kladno_ces.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/kladno_ces.v"
def = "build/eco/flow/results/asap7/kladno_ces/base/6_final.def"
gds = "build/eco/flow/results/asap7/kladno_ces/base/6_final.gds"

# the kit's LEF and Liberty; the behavioural models of rtl/models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# power over the drawn workload's throughput window
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/kladno_ces_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kladno_ces_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops and the 64 chains are built by the layout flow after synthesis"

# reserved fields of the interface: zero on output, ignored on input
[[allow]]
what = "constant_output"
names = [
  "eng_chunk_data[120]", "eng_chunk_data[121]", "eng_chunk_data[122]", "eng_chunk_data[123]", "eng_chunk_data[124]", "eng_chunk_data[125]",
  "eng_chunk_data[126]", "eng_chunk_data[127]", "eng_chunk_data[248]", "eng_chunk_data[249]", "eng_chunk_data[250]", "eng_chunk_data[251]",
  "eng_chunk_data[252]", "eng_chunk_data[253]", "eng_chunk_data[254]", "eng_chunk_data[255]", "eng_chunk_data[376]", "eng_chunk_data[377]",
  "eng_chunk_data[378]", "eng_chunk_data[379]", "eng_chunk_data[380]", "eng_chunk_data[381]", "eng_chunk_data[382]", "eng_chunk_data[383]",
  "eng_chunk_data[504]", "eng_chunk_data[505]", "eng_chunk_data[506]", "eng_chunk_data[507]", "eng_chunk_data[508]", "eng_chunk_data[509]",
  "eng_chunk_data[510]", "eng_chunk_data[511]", "eng_chunk_data[632]", "eng_chunk_data[633]", "eng_chunk_data[634]", "eng_chunk_data[635]",
  "eng_chunk_data[636]", "eng_chunk_data[637]", "eng_chunk_data[638]", "eng_chunk_data[639]", "eng_chunk_data[760]", "eng_chunk_data[761]",
  "eng_chunk_data[762]", "eng_chunk_data[763]", "eng_chunk_data[764]", "eng_chunk_data[765]", "eng_chunk_data[766]", "eng_chunk_data[767]",
  "eng_chunk_data[888]", "eng_chunk_data[889]", "eng_chunk_data[890]", "eng_chunk_data[891]", "eng_chunk_data[892]", "eng_chunk_data[893]",
  "eng_chunk_data[894]", "eng_chunk_data[895]", "eng_chunk_data[1016]", "eng_chunk_data[1017]", "eng_chunk_data[1018]", "eng_chunk_data[1019]",
  "eng_chunk_data[1020]", "eng_chunk_data[1021]", "eng_chunk_data[1022]", "eng_chunk_data[1023]", "mmu_req_data[60]", "mmu_req_data[61]",
  "mmu_req_data[62]", "mmu_req_data[63]",
]
reason = "reserved bits of each chunk (127:120) and of the MMU request (63:60), driven as zero"

[[allow]]
what = "unread_input"
names = [
  "eng_cpl_data[8]", "eng_cpl_data[9]", "eng_cpl_data[10]", "eng_cpl_data[11]", "eng_cpl_data[12]", "eng_cpl_data[13]",
  "eng_cpl_data[14]", "eng_cpl_data[15]", "eng_cpl_data[24]", "eng_cpl_data[25]", "eng_cpl_data[26]", "eng_cpl_data[27]",
  "eng_cpl_data[28]", "eng_cpl_data[29]", "eng_cpl_data[30]", "eng_cpl_data[31]", "eng_cpl_data[40]", "eng_cpl_data[41]",
  "eng_cpl_data[42]", "eng_cpl_data[43]", "eng_cpl_data[44]", "eng_cpl_data[45]", "eng_cpl_data[46]", "eng_cpl_data[47]",
  "eng_cpl_data[56]", "eng_cpl_data[57]", "eng_cpl_data[58]", "eng_cpl_data[59]", "eng_cpl_data[60]", "eng_cpl_data[61]",
  "eng_cpl_data[62]", "eng_cpl_data[63]", "eng_cpl_data[72]", "eng_cpl_data[73]", "eng_cpl_data[74]", "eng_cpl_data[75]",
  "eng_cpl_data[76]", "eng_cpl_data[77]", "eng_cpl_data[78]", "eng_cpl_data[79]", "eng_cpl_data[88]", "eng_cpl_data[89]",
  "eng_cpl_data[90]", "eng_cpl_data[91]", "eng_cpl_data[92]", "eng_cpl_data[93]", "eng_cpl_data[94]", "eng_cpl_data[95]",
  "eng_cpl_data[104]", "eng_cpl_data[105]", "eng_cpl_data[106]", "eng_cpl_data[107]", "eng_cpl_data[108]", "eng_cpl_data[109]",
  "eng_cpl_data[110]", "eng_cpl_data[111]", "eng_cpl_data[120]", "eng_cpl_data[121]", "eng_cpl_data[122]", "eng_cpl_data[123]",
  "eng_cpl_data[124]", "eng_cpl_data[125]", "eng_cpl_data[126]", "eng_cpl_data[127]", "mmu_rsp_data[33]", "mmu_rsp_data[34]",
  "mmu_rsp_data[35]", "mmu_rsp_data[36]", "mmu_rsp_data[37]", "mmu_rsp_data[38]", "mmu_rsp_data[39]", "mmu_rsp_data[40]",
  "mmu_rsp_data[41]", "mmu_rsp_data[42]", "mmu_rsp_data[43]", "mmu_rsp_data[44]", "mmu_rsp_data[45]", "mmu_rsp_data[46]",
  "mmu_rsp_data[47]", "mmu_rsp_data[48]", "mmu_rsp_data[49]", "mmu_rsp_data[50]", "mmu_rsp_data[51]", "mmu_rsp_data[52]",
  "mmu_rsp_data[53]", "mmu_rsp_data[54]", "mmu_rsp_data[55]", "mmu_rsp_data[56]", "mmu_rsp_data[57]", "mmu_rsp_data[58]",
  "mmu_rsp_data[59]", "mmu_rsp_data[60]", "mmu_rsp_data[61]", "mmu_rsp_data[62]", "mmu_rsp_data[63]",
]
reason = "reserved bits of each completion (15:8) and of the MMU response (63:33), which the interface says are ignored"

# The ECO starts from the signed-off layout of the frozen design, whose
# outline, pins and macros stay where they are.
[frozen]
start = "build/flow/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_*_", "rebuffer*", "remap*"]
reason = "the ECO rewires the cones of the changed registers, so their gates, the gates that the timing repair remapped and the repair's buffers may be removed, resized or moved; registers, clock gates, the clock tree, port buffers and macros keep their places"

# under 2% of the frozen design's 61,341 instances (61,327 cells and 14
# macros, run frozen-t2)
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1226
