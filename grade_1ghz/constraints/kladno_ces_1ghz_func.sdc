# clock; times in ps and loads in fF, as in the ASAP7 libraries
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable held low: functional operation and scan capture
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a single view, which stands for every corner: their
# own delays get 10% each way.
set macro_masters [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_masters
set_timing_derate -late 1.10 -cell_delay $macro_masters

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ports by interface
set ingress_inputs [get_ports {ing_valid ing_priv ing_inst ing_data}]
set ingress_outputs [get_ports {ing_ready ing_cfg_ready}]
set engine_inputs [get_ports {eng_chunk_ready eng_cpl_valid eng_cpl_data}]
set engine_outputs [get_ports {eng_chunk_valid eng_chunk_data}]
set mmu_inputs [get_ports {mmu_req_ready mmu_rsp_valid mmu_rsp_data}]
set mmu_outputs [get_ports {mmu_req_valid mmu_req_data}]
set semaphore_inputs [get_ports sem_ready]
set semaphore_outputs [get_ports {sem_valid sem_inst sem_addr sem_data}]
set fault_inputs [get_ports flt_ready]
set fault_outputs [get_ports {flt_valid flt_inst flt_code flt_va flt_halted}]
set east_inputs [get_ports {rst_n scan_en scan_in}]
set east_outputs [get_ports scan_out]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress, north: 45% of the period outside
set_input_delay {*}$outside -max 451 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 451 $ingress_outputs
set_output_delay {*}$outside -min 0 $ingress_outputs

# engines, south: 40%
set_input_delay {*}$outside -max 400 $engine_inputs
set_input_delay {*}$outside -min 0 $engine_inputs
set_output_delay {*}$outside -max 400 $engine_outputs
set_output_delay {*}$outside -min 0 $engine_outputs

# MMU, west: the fabric's wire across half the die keeps its 765 ps at
# 1 GHz, so about 235 ps stay inside the block
set_input_delay {*}$outside -max 765 $mmu_inputs
set_input_delay {*}$outside -min 0 $mmu_inputs
set_output_delay {*}$outside -max 765 $mmu_outputs
set_output_delay {*}$outside -min 0 $mmu_outputs

# semaphore writes, north: 50%
set_input_delay {*}$outside -max 502 $semaphore_inputs
set_input_delay {*}$outside -min 0 $semaphore_inputs
set_output_delay {*}$outside -max 502 $semaphore_outputs
set_output_delay {*}$outside -min 0 $semaphore_outputs

# fault reports, north: 50%
set_input_delay {*}$outside -max 502 $fault_inputs
set_input_delay {*}$outside -min 0 $fault_inputs
set_output_delay {*}$outside -max 502 $fault_outputs
set_output_delay {*}$outside -min 0 $fault_outputs

# reset and scan, east: 40%
set_input_delay {*}$outside -max 400 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 400 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
