# Scan shift mode

# Tester clocks
# Both clocks come from the tester in phase, so paths between them are timed
# as synchronous.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.36 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Test controls
# Hold scan_en and test_mode high through the shift, so every chain is a shift
# register, every clock gate is open and both resets pass straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads and derates
source [file join [file dirname [info script]] environment.sdc]

# Port budgets
# Every budget counts from the built tree's mean register clock arrival,
# because the chip balances each block's tree against its neighbours' at
# the top. A rebuilt tree moves this reference with it.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Core clock ports
set core_inputs [get_ports {rst_n smp_* sts_valid sts_head sts_data[*] res_ready scan_in[*]}]
set core_outputs [get_ports {sts_ready res_valid res_data[*] scan_out[*]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# APB clock ports
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
