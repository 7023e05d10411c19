# Base outline, saturation flag ECO

source [file join [file dirname [info script]] base.tcl]

# Repair hold with delay cells alone
# The timing ECO stage runs again on the ECO database, where only the new
# scan hops and flag paths can miss, and plain buffers there would be sized
# for drive rather than delay.
lappend dont_use_cells sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__bufbuf_* \
  sky130_fd_sc_hd__bufinv_* sky130_fd_sc_hd__inv_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*

# Repair slew with plain buffers
# A reset net that the new flip-flops joined passed the slew limit in the
# smaller outline (0.87 ns), and delay cells cannot drive it.
set slew_buffers sky130_fd_sc_hd__buf_*

# Keep the release's clock tree
# The flag ECO adds flops to leaves of the routed tree, and the timing ECO
# stage that follows may only pad hold, so no clock cell is resized.
set balance_clock_tree 0
