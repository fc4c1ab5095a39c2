# KLADNO-CES deep queue: the specification's limits for the flat block
# kladno_ces of the low-power derivative's function (revision C, macro clocks
# gated) at 850 MHz with descriptor queues of 256 transfers per instance in
# eight fakeram7_256x256 macros, in an outline of its own (1.5:1, 52% at
# start) with release 1.0's pin edges and pin order.
# Modes: func (850 MHz, scan_en = 0) and shift (100 MHz, scan_en = 1).
# Port budgets count from the mean clock arrival at the registers.

kind = "block"
kit = "asap7"
cells = 104000                  # ceiling: twice the planned 52,000 cells

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7; M8 and M9 carry power

[power.macro_mw]                # estimated macro power for IR analysis
fakeram7_256x256 = 9.0          # 64 Kib: about 1 mW plus 2 mW for each 16 Kib, as the 3 and 5 mW of 16 and 32 Kib
fakeram_256x64 = 3.0
fakeram_256x128 = 5.0
fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176               # 850 MHz
uncertainty_ns = [0.008, 0.035] # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "ing_*"                  # descriptor ingress, north
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "eng_*"                  # engine ports, south
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sem_*"                  # semaphore writes, north
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "flt_*"                  # fault reports, north
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mmu_*"                  # MMU request and response, west
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"                      # clock, reset and scan, east
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"                      # every port in scan shift: 30% of the period outside
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_cycles_per_chunk"        # sustained issue: one chunk every three cycles
max = 3.0

[[goal]]
figure = "bench_share_error_pct"         # issued bytes within 5% of each weight share
max = 5.0

[[goal]]
figure = "bench_max_head_to_chunk_cycles"  # queue head to chunk at the engine port
max = 9

[[goal]]
figure = "bench_max_cpl_to_sem_cycles"   # last chunk completion to semaphore write
max = 8

[[goal]]
figure = "die_area_um2"                  # deep-queue outline: 1.5:1, 52% starting utilization, about 69,400 um2 derived
max = 71000
