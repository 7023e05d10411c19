# Port environment and derates

# Drivers and loads
# A hand-off timing view is written without the drivers
# (::view_without_drivers), since its arcs start at the ports and the top
# times its own drivers.
if {![info exists ::view_without_drivers]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Slew limit
# Limit every net to 0.75 ns, half the range of the slow library's tables.
# The timer takes no limit on single pins, so this one also holds the SRAM
# address and mask pins, whose own 40 ps limit no sky130hd cell meets.
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM banks
# Derate the banks by 10% because their Liberty exists at the typical corner only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
