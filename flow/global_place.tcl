# Global placement

source [file join [file dirname [info script]] settings.tcl]
load_checkpoint scan_swap

# Check the constraints
check_constrained

# Place the cells
global_placement -timing_driven -density $place_density

# Report timing
report_placement_timing global_place
report_design_area

save_checkpoint global_place
