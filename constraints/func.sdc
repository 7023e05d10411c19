# Functional mode

# Core clock
create_clock -name clk -period 12.019 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Test controls
# Hold scan_en and test_mode low, as functional operation requires, so that
# scan muxes, forced-open clock gates and the reset bypass leave the timing.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers, loads and derates
source [file join [file dirname [info script]] environment.sdc]

# Port budgets
# Every budget counts from the built tree's mean register clock arrival,
# because the chip balances each block's tree against its neighbours' at
# the top. A rebuilt tree moves this reference with it.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# West sample stream
set_input_delay {*}$core_clock -max 5.0 [get_ports smp_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports smp_*]

# North STS stream
set_input_delay {*}$core_clock -max 5.4 [get_ports {sts_valid sts_head sts_data[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {sts_valid sts_head sts_data[*]}]
set_output_delay {*}$core_clock -max 5.4 [get_ports sts_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports sts_ready]

# East result stream
set_input_delay {*}$core_clock -max 6.6 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 6.6 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {res_valid res_data[*]}]

# South APB port
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 8.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan ports
# Bound the scan ports to half a core cycle. They carry no data while scan_en
# is low, but the last flip-flop of each stitched chain still drives scan_out.
set_input_delay {*}$core_clock -max 6.0 [get_ports scan_in[*]]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$core_clock -max 6.0 [get_ports scan_out[*]]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out[*]]

# Reset inputs
# Bound each raw reset to half a core cycle. It reaches only its reset
# synchronizer, whose release is resynchronized, so only the arrival matters.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Drop hold on the raw resets, which no clock edge launches.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Register handshake, APB to core
# Bound the request into the core's synchronizer to one core cycle.
set_max_delay 12.019 -ignore_clock_latency -from [get_clocks pclk] -to [get_cells u_csr.u_request_sync.stage1*]
# Drop hold on the request, which the synchronizer resolves.
set_false_path -hold -from [get_clocks pclk] -to [get_cells u_csr.u_request_sync.stage1*]
# Bound the held direction, address, data and strobes to one core cycle. They
# launch with the request, which takes at least two core cycles to be seen.
set_max_delay 12.019 -ignore_clock_latency -from [get_cells {u_apb_if.request_write* u_apb_if.request_address* u_apb_if.request_wdata* u_apb_if.request_strobe*}] -to [get_clocks clk]
# Drop hold on the held words, which stay still while the request is up.
set_false_path -hold -from [get_cells {u_apb_if.request_write* u_apb_if.request_address* u_apb_if.request_wdata* u_apb_if.request_strobe*}] -to [get_clocks clk]

# Register handshake, core to APB
# Bound the acknowledge into the APB synchronizer to one core cycle.
set_max_delay 12.019 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_apb_if.u_acknowledge_sync.stage1*]
# Drop hold on the acknowledge, which the synchronizer resolves.
set_false_path -hold -from [get_clocks clk] -to [get_cells u_apb_if.u_acknowledge_sync.stage1*]
# Bound the held read data and error to one core cycle. They launch with the
# acknowledge, which takes at least two APB cycles to be seen.
set_max_delay 12.019 -ignore_clock_latency -from [get_cells {u_csr.response_rdata* u_csr.response_error*}] -to [get_clocks pclk]
# Drop hold on the response, which stays still while the acknowledge is up.
set_false_path -hold -from [get_cells {u_csr.response_rdata* u_csr.response_error*}] -to [get_clocks pclk]

# Core reset flag
# Bound the core reset into the APB side's flag to one core cycle. The flag
# sets asynchronously and clears through its own synchronizer.
set_max_delay 12.019 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_apb_if.core_reset_flag*]
# Drop hold on the flag's set, which no APB edge launches.
set_false_path -hold -from [get_clocks clk] -to [get_cells u_apb_if.core_reset_flag*]

# Scan lockup latches
# The latches exist only once the chains are stitched.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  # Bound the hop from each lockup latch into the other clock's flip-flop to
  # one core cycle. A chain changes clock only there, and the hop carries no
  # data while scan_en is low.
  set_max_delay 12.019 -ignore_clock_latency -from $lockup_latches
  # Drop hold on the same hop, which the tester times in shift mode alone.
  set_false_path -hold -from $lockup_latches
}
