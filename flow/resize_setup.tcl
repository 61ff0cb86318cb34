# Repair setup

# Free the scan controls for electrical repair
# Function mode holds scan_en and scan_mode by case analysis, and the resizer leaves a constant
# net unbuffered, though scan_en reaches every scan flop and clock gate. The stages after this one
# read the SDC again, so their timing keeps the case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Keep single-drive and delay buffers out of this repair
# With them the resizer left about a hundred SRAM address pins at 0.3 to 0.4 ns against their
# 0.15 ns limit. Hold repair after the clock tree may still use the delay cells.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__clkbuf_1 \
  */sky130_fd_sc_hd__dly* */sky130_fd_sc_hd__clkdly*}]

# Put every output port's last stage beside its pin, and repeat long output nets (flow/port_stages.tcl)
source [file join [file dirname [file normalize [info script]]] port_stages.tcl]
