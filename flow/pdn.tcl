# Power grid

source [file join [file dirname [info script]] settings.tcl]
load_checkpoint floorplan

# Connect supplies
# The banks' vccd1 and vssd1 join the cells' rails.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Build the core grid
# Met4 straps stop at the banks, whose LEF blocks met4 over nearly all of
# their area. Met5 crosses the whole block and carries its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Drop met5 onto the banks' edge stripes
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $sram_master -grid_over_boundary \
  -halo [list $bank_keepout $bank_keepout $bank_keepout $bank_keepout]
add_pdn_connect -grid bank -layers {met4 met5}

pdngen
check_supplies

save_checkpoint pdn
