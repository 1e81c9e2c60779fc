# Extraction of one level's routed DEF for the flat sessions (OpenROAD)
#
# The flow's own extraction of the quadrant reads less capacitance than the
# sign-off's (tools/README.rst, Extraction), while the top's final stage
# extracts in OpenROAD. The flat sessions take both levels from this one
# extractor, with the kit's rules and the kit's resistance on each cut
# layer, which the technology LEF leaves out.
#
# Environment: LEFS (list), DEF, KIT, SPEF_OUT.

foreach name {LEFS DEF KIT SPEF_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL extraction: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LEFS) [list $::env(DEF) $::env(KIT)/setRC.tcl $::env(KIT)/rcx_patterns.rules]] {
  if {![file exists $file]} {
    puts "FAIL extraction: $file does not exist"
    exit 1
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# kilohms a cut in the kit's RC settings, ohms in the database
set file [open $::env(KIT)/setRC.tcl]
set cuts 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $file
if {$cuts == 0} {
  puts "FAIL extraction: no via resistance in $::env(KIT)/setRC.tcl"
  exit 1
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
puts "extraction: [file tail $::env(DEF)] to $::env(SPEF_OUT), $cuts cut layers with resistance"
