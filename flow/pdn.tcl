# Power grid

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the block grid
# The met5 straps run east to west over the whole block, macros included, and end on the
# west and east edges, where the controller's grid joins them. They are twice the usual width
# because current enters only at those ends, about 4 mm apart.
define_pdn_grid -name block -voltage_domains CORE -pins met5
add_pdn_stripe -grid block -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid block -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid block -layer met5 -width 3.2 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid block -layers {met1 met4}
add_pdn_connect -grid block -layers {met4 met5}

# Join the SRAM rings to the met5 straps
# The SRAMs block met1 to met4 inside, so their own met4 rings stand in for the met4 straps there.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells [list $::env(STATE_SRAM) $::env(CHANNEL_SRAM)] -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid memories -layers {met4 met5}
