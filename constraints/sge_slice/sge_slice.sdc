source /opt/signoff/sdc.tcl

# CLOCK
# sdc_mode (func, shift, mbist, or flow for the flow's own run) comes from
# the mode file that sources this one.
set clk_period [expr {$sdc_mode eq "shift" ? 10000.0 : 1000.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have only a typical view, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# MODES
if {$sdc_mode eq "func"} {
  # Scan and BIST are off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports bist_sel]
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
# Timing views are written without the driver, to avoid counting the
# buffer's delay into every arc of the model.
if {![info exists sdc_no_driver] || !$sdc_no_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Every line, read, reset and BIST input is launched by a spine-lane register
# right below the slice, and ro_*, bist_* and pt_out are captured by one.
# Outside the slice such a path costs a clock-to-output of about 75 ps
# (DFFHQNx2, SS, 5% derate), about 30 ps of wire and buffer from the lane to
# the pin, and up to 40 ps of skew between lane and slice registers: 150 ps
# for inputs. An output costs the wire, a setup of about 25 ps and the same
# skew, also held at 150 ps. pt_in comes straight from the engine's north
# edge, whose budget is 400 ps, plus about 50 ps of top wire and port buffer.
set outside [at_mean_arrival clk]

set lane_inputs [get_ports {rst_n ctl_slice* ln_* rd_* bist_sel bist_start}]
set_input_delay {*}$outside -max 150 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs

# The top times pt_in from its own reference register, and OpenSTA gives a
# port's reference pin no reconvergence credit, so the top's hold check
# carries 5% on each side of its tree: about 460 ps to the reference
# register and 365 ps to the slice pin at FF, so 41 ps. The slice adds that
# delay inside, where it has rows, so its hold budget here is -60 ps. At SS
# the top needs 66 ps, which the same cells give more than twice over.
set_input_delay {*}$outside -max 450 [get_ports pt_in*]
set_input_delay {*}$outside -min -60 [get_ports pt_in*]

set lane_outputs [get_ports {ro_* bist_done bist_fail* pt_out*}]
set_output_delay {*}$outside -max 150 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# SCAN
# Scan ports come from the engine's pins across the top, so they get a
# quarter of the period on each side. In the functional modes they are
# still timed at the core clock, because the scan inputs of the flops keep
# their checks.
set scan_budget [expr {0.25 * $clk_period}]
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
