# Logic mapping of the syndrome units

# Map the syndrome units' selects and rotators to multiplexer cells, and their other logic for area
# The flow's ABC script maps for delay, and broke every select and rotator into NAND trees, which
# tripled these units' cells and their met1 pins (runs/routing.rst). Only multiplexers steered by
# a port or a register become multiplexer cells. The row-update terms are multiplexers that are
# OR terms in disguise, so they go to ABC's area mapping with the rest.
set cells_map [file dirname [info script]]/mux_cells.v
# Keep ABC's steered-multiplexer library to mux2i cells, inverters and cells it never picks here
# The exclusions are expanded to names, because ABC failed on wildcard patterns given from Tcl.
# ABC's default script needs a few two-input cells in the library to map at all, so the isolation
# cells stay in, and a check below holds them out of the result.
set cell_library [lsearch -inline $::env(LIB_FILES) *sky130_fd_sc_hd__*]
set library_file [open $cell_library]
set library_text [read $library_file]
close $library_file
set mux_only [list -liberty $cell_library]
foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $library_text] {
  if {![regexp {__(mux2i_1|inv_1|nand2_1|nor2_1)$} $name]} {
    lappend mux_only -dont_use $name
  }
}

set modules [tee -q -s result.string select -list-mod {*}$::env(SYNTH_MUX_MODULES)]
foreach module [split [string trim $modules] "\n"] {
  yosys cd $module
  yosys proc

  # Keep the syndrome array's band copies of the read rows
  # opt_merge would fold the equal registers back into one, whatever the wire's attributes, so
  # the keep goes on the registers themselves.
  yosys setattr -set keep 1 w:band_row %ci1:+\$dff\[Q\] t:\$dff %i
  yosys opt -full
  yosys memory
  yosys opt -full
  yosys techmap
  yosys opt -fast

  # Cover each select tree with four-way multiplexers
  yosys muxcover -mux4 -nodecode -nopartial
  yosys techmap -map $cells_map t:\$_MUX4_

  # Map the two-way multiplexers whose select comes from a port or a register to mux2i cells
  # A rotator level of mux2 cells takes 0.8 ns to a falling output at the slow corner, and of
  # mux2i cells about 0.3 ns. ABC, offered only mux2i cells and inverters, alternates the phase
  # from level to level, so the six levels of a rotator need no inverter.
  yosys select -set steered i:* t:\$_*DFF*_ %co1:+\[Q\] %u %co1:+\[S\] t:\$_MUX_ %i
  yosys abc {*}$mux_only -script {+strash;dch,-f;map,-a;topo} @steered
  yosys opt_clean
  yosys select -assert-none t:*lpflow* t:*conb*

  # Map the registers, then the remaining logic for area
  yosys dfflibmap {*}$::lib_args {*}$::lib_dont_use_args
  yosys opt
  yosys abc {*}$::lib_args {*}$::lib_dont_use_args -script {+strash;dch;amap;topo}
  yosys opt_clean
  yosys cd
}
