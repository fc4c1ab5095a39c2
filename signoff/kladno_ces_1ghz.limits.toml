# KLADNO-CES 1 GHz grade: the specification's limits for the flat block
# kladno_ces at 1.000 ns, revision B function, the same outline and pins.
# Modes: func (1 GHz, scan_en = 0) and shift (100 MHz, scan_en = 1).
# Port budgets count from the mean clock arrival at the registers. Budgets to
# neighbours on the same clock keep their share of the period (45%, 40%, 50%);
# the MMU budget is the fabric's wire across half the die and stays 765 ps.

kind = "block"
kit = "asap7"
cells = 104000                  # ceiling: twice the planned 52,000 cells

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7; M8 and M9 carry power

[power.macro_mw]                # estimated macro power at 850 MHz, scaled to 1 GHz
fakeram7_64x256 = 3.53
fakeram_256x64 = 3.53
fakeram_256x128 = 5.88
fakeregfile_128x64 = 1.76

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000               # 1 GHz
uncertainty_ns = [0.008, 0.035] # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "ing_*"                  # descriptor ingress, north: 45% of the period
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "eng_*"                  # engine ports, south: 40%
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sem_*"                  # semaphore writes, north: 50%
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "flt_*"                  # fault reports, north: 50%
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mmu_*"                  # MMU request and response, west: the fabric's 765 ps
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"                      # clock, reset and scan, east: 40%
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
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
figure = "die_area_um2"                  # the 850 MHz outline, kept: die 272.214 x 183.060 um
min = 49831
max = 49832
