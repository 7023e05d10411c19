# Synthesis of sts_fpv

set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
file mkdir $out

# Read libraries
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)

# Read layout views
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)

# Bar cells
# Scan and enable flip-flops stay out so that the scan swap after the floorplan
# starts from plain flip-flops and never needs the slow sedfxtp twin.
set_dont_use {
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlygate*
  sky130_fd_sc_hd__dlymetal*
  sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlx*
  sky130_fd_sc_hd__dlrt*
  sky130_fd_sc_hd__dlrb*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Keep every register
# The register-level check pairs netlist flip-flops with RTL registers, so
# constant and duplicate registers stay and none stores its complement.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Leave room for layout
# Lengthen register paths by a further 5% over the SDC derate, since the tap
# array and the floor pass spread across the 2.4 mm band between the banks.
set_layout_estimate -figures {derate 0.05}

set_thread_count $::env(SYNTH_THREADS)

# Read sources
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

# Keep clock gates
set_dont_touch [get_cells -hierarchical *u_icg]

# Read constraints
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

# Synthesize
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write netlist
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# Report results
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check
