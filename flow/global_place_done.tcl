# After global placement

set flow_scripts [file dirname [info script]]

# Pull the macro interface registers to their pins, then stitch scan by the final locations
source $flow_scripts/macro_registers.tcl
source $flow_scripts/scan_stitch.tcl
