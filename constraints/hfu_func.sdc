# Host failover unit, functional mode

# Times in ps and loads in fF, as in the ASAP7 libraries
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 952 [get_ports clk_core]
create_clock -name clk_cfg -period 1904 -waveform {0 952} [get_ports clk_cfg]
create_clock -name clk_mem -period 1250 [get_ports clk_mem]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_cfg]
set_clock_uncertainty -setup 40 [get_clocks clk_mem]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold the functional clocks at the clock muxes
# test_mode and scan_en are tied low by the chip in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester clock is held low in functional operation, so it reaches no
# register and needs no input delay in this mode.
set_case_analysis 0 [get_ports clk_tst]

# Neighbour's driver and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a single typical view, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]

# Head ports, north edge, clk_core
set core_edge [at_mean_arrival clk_core]
set head_inputs [get_ports {h*_req_valid h*_req_opcode* h*_req_tag* h*_req_addr* h*_rwd_valid h*_rwd_opcode* h*_rwd_tag* h*_rwd_addr* h*_rwd_data* h*_rwd_be* h*_rwd_poison h*_rwd_last h*_ndr_ready h*_drs_ready}]
set head_outputs [get_ports {h*_req_ready h*_rwd_ready h*_ndr_valid h*_ndr_opcode* h*_ndr_tag* h*_drs_valid h*_drs_tag* h*_drs_data* h*_drs_poison h*_drs_last}]
set_input_delay {*}$core_edge -max 430 $head_inputs
set_input_delay {*}$core_edge -min 25 $head_inputs
set_output_delay {*}$core_edge -max 430 $head_outputs
set_output_delay {*}$core_edge -min -20 $head_outputs

# Link-down sideband, north edge, clk_core
set_input_delay {*}$core_edge -max 380 [get_ports h*_link_down]
set_input_delay {*}$core_edge -min 25 [get_ports h*_link_down]

# Media port, south edge, clk_mem
set mem_edge [at_mean_arrival clk_mem]
set media_inputs [get_ports {mem_wr_take mem_rd_take mem_rsp_valid mem_rsp_tag* mem_rsp_data* mem_rsp_poison}]
set media_outputs [get_ports {mem_wr_valid mem_wr_addr* mem_wr_data* mem_wr_poison mem_rd_valid mem_rd_addr* mem_rd_tag* mem_rsp_credit}]
set_input_delay {*}$mem_edge -max 810 $media_inputs
set_input_delay {*}$mem_edge -min 30 $media_inputs
set_output_delay {*}$mem_edge -max 810 $media_outputs
set_output_delay {*}$mem_edge -min -40 $media_outputs

# Register port, west edge, clk_cfg
set cfg_edge [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp*}]
set_input_delay {*}$cfg_edge -max 950 $cfg_inputs
set_input_delay {*}$cfg_edge -min 50 $cfg_inputs
set_output_delay {*}$cfg_edge -max 950 $cfg_outputs
set_output_delay {*}$cfg_edge -min 50 $cfg_outputs

# Scan ports
# The chip holds scan_in low in functional operation, as it does scan_en, so the
# scan inputs need no input delay in this mode.
set_case_analysis 0 [get_ports scan_in*]

# With scan_en at 0 every scan flop takes D, so SI is never sampled in this mode, and
# scan_in reaches no check. The library also gives SI a setup and hold check with no
# condition on SE, which would time every chain link as a functional path. The chain
# links are timed in shift, where they shift.
# Skip the scan-input checks of the scan flops
set_disable_timing -from CLK -to SI [get_cells -hierarchical -filter "ref_name =~ SDF*"]

# The chain ends still drive the scan outputs, which the chip ignores in this mode.
# They are held to one core period, and their budgets are timed in shift.
# Bound the chain ends to the scan outputs to one core period
set_max_delay 952 -to [get_ports scan_out*]
# Skip hold at the scan outputs
set_false_path -hold -to [get_ports scan_out*]

# Clock-domain crossings
# Every path between clk_mem and the other clocks enters the first stage of a
# two-flop synchronizer (FIFO pointers, flush handshakes, the core reset and
# the media drop flags) or leaves the storage of an asynchronous FIFO for the
# far side, which reads an entry only after its pointer has crossed. Each is
# bounded to one clk_core period, the faster clock, with clock latency left out
# and no hold check. The reset pins reach only their synchronizers' first
# stages, so the same bound covers them from the pin.
# The bound and the cut apply at the data pins alone, so that a scan chain
# entering a first stage from its own domain keeps its hold check.
set sync_first [get_pins -hierarchical *sync*.first*/D]
set_max_delay 952 -ignore_clock_latency -to $sync_first
# Skip hold into the first stages, which sample a foreign signal
set_false_path -hold -to $sync_first

# Bound the write and read queue storage where clk_mem reads it
set core_storage [get_cells -hierarchical {*u_write_fifo.storage* *u_read_fifo.storage*}]
set_max_delay 952 -ignore_clock_latency -from $core_storage -to [get_clocks clk_mem]
set_false_path -hold -from $core_storage -to [get_clocks clk_mem]

# Bound the response storage where clk_core reads it
set mem_storage [get_cells -hierarchical *u_response_fifo.storage*]
set_max_delay 952 -ignore_clock_latency -from $mem_storage -to [get_clocks clk_core]
set_false_path -hold -from $mem_storage -to [get_clocks clk_core]
