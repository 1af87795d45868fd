source /opt/signoff/sdc.tcl

# CLOCKS
# sdc_mode (func, shift, mbist, or flow for the flow's own run) comes from
# the mode file that sources this one.
set clk_period [expr {$sdc_mode eq "shift" ? 10000.0 : 1000.0}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 20000.0 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks {clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk tck}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# MODES
# The BIST select lives in the synchronizer's last stage and in the spine
# lanes' copies for the slices, all flops with only a QN output.
set bist_select_pins [get_pins {u_sync_bist_sel/q*/QN u_spine*/slice_bist_sel*/QN}]
if {$sdc_mode eq "func"} {
  # Scan and BIST are off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 1 $bist_select_pins
} elseif {$sdc_mode eq "mbist"} {
  # BIST runs at speed with scan off; the select is timed as a signal.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Shift only: every flop takes its scan input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
if {![info exists sdc_no_driver] || !$sdc_no_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
set outside [at_mean_arrival clk]

set link_inputs [get_ports {lnk_req_credit lnk_flush_done lnk_cpl_*}]
set link_outputs [get_ports {lnk_req_valid lnk_req_hdr* lnk_req_data* lnk_flush_req}]
set_input_delay {*}$outside -max 350 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 350 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

set command_inputs [get_ports {cmd_valid cmd_data* sts_ready}]
set command_outputs [get_ports {cmd_ready sts_valid sts_data*}]
set_input_delay {*}$outside -max 500 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
set_output_delay {*}$outside -max 500 $command_outputs
set_output_delay {*}$outside -min 0 $command_outputs

set memory_inputs [get_ports {smem_ready pt_in*}]
set memory_outputs [get_ports {smem_valid smem_addr* smem_data* pt_out*}]
set_input_delay {*}$outside -max 400 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 400 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# SCAN
# A fifth of the period on each side, in every mode, since the flops' scan
# inputs keep their checks.
set scan_budget [expr {0.2 * $clk_period}]
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The flow times every mode at the core clock with the enables free, so
# that shift paths get hold repair. scan_en and test_mode are 0 in
# functional operation and change only in scan, whose clock is 10 ns, so
# in the flow their setup gets ten core cycles and their hold stays on the
# launch edge.
if {$sdc_mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}

# TEST ACCESS PORT
# TMS and TDI are launched on the falling edge of TCK and TDO is sampled on
# the rising one, a quarter of the period from each edge, both counted from
# the mean arrival of tck at the port's registers.
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -clock_fall -max 5000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -clock_fall -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 5000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# RESETS
# rst_n is asynchronous. Outside test mode it reaches only the first stage
# of the three-stage synchronizer, which both of its edges pass through, so
# the handshake outputs change only on clock edges. In scan the test-mode
# bypass takes it to every flop and to the gating of the handshake outputs
# (cmd_ready, sts_valid, lnk_req_valid, smem_valid). Its paths are bounded
# to one clock period, which leaves those outputs the rest of the cycle
# after their budget, and have no hold check. The input delay only gives
# the paths a clocked start, so that the synchronizer's first stage counts
# as timed.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n resets the test access port asynchronously, with or without tck.
# Its recovery is bounded to half a tck period. Removal is not timed, which
# is safe because tms is held at 1 while trst_n rises, so every state flop
# goes to Test-Logic-Reset on either side of a tck edge.
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# CLOCK CROSSINGS
# The BIST select and start cross from tck into clk through two-flop
# synchronizers, and done comes back the same way. The fail bits pass two
# tck stages beside done's and are read only ANDed with it. They stop
# changing before done rises and clear three cycles after it falls. Each
# crossing is bounded to one core clock period without clock latency, and
# has no hold check, since the clocks are asynchronous.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
