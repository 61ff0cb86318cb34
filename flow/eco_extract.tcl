# Routed wire extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_ODB) 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Give the cut layers the resistance per cut of the kit's nominal technology LEF
# The platform's technology LEF states none, so extraction would count every via as free.
set tech [ord::get_db_tech]
set file [open $::env(CUT_RESISTANCE_LEF)]
set layer ""
set count 0
while {[gets $file line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer ne "" && \
              $layer ne "NULL" && [$layer getType] eq "CUT"} {
    $layer setResistance $ohms
    puts "Extraction: [$layer getName] at $ohms ohm per cut"
    incr count
  }
}
close $file
if {$count == 0} {
  error "no cut resistance in $::env(CUT_RESISTANCE_LEF)"
}

# Extract with the kit's rules, maximum for the slow corner and minimum for the fast one
# The extractor reorders every net's wire in the database, and the detailed router then reads a
# turn into a truncated pin stub as one diagonal wire (DRT-1010). This session therefore only
# writes the parasitics and never the database.
set stem [file rootname $::env(ECO_EXTRACT_ODB)]
foreach {corner rules} {slow max fast min} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES_DIR)/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(RESULTS_DIR)/${stem}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
}

# Report slack, slew and capacitance in function mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_worst_slack -max
report_worst_slack -min
report_tns
puts [format "Extraction of %s: %d slew and %d capacitance violations" $stem \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/${stem}_electrical.rpt
