# ============================================================================
# eco_extract.tcl  Extraction and timing after the spacing rounds
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set eco_modes  [eco_setting ECO_MODE swap]
set eco_step   [eco_setting ECO_STEP $eco_modes]
set eco_output $::env(ECO_OUTPUT)
set eco_last   [expr {$eco_step eq [lindex $eco_modes end]}]

load_corner_stage $build_dir/$eco_output.odb {slow fast}
extract_and_annotate $build_dir/$eco_output.spef {slow fast}
report_corner_summary $eco_output

set timing_left     [misses]
set electrical_left [electrical_misses]
puts "ECO after $eco_output: $timing_left corner and side(s) missing timing,\
  $electrical_left slew, load or fanout misses"

# Misses fail the stage only when no later mode can mend them
set faults {}
if {$eco_last && $timing_left > 0} {
  lappend faults "$timing_left corner and side(s) missing timing"
}
if {$eco_last && $electrical_left > 0} {
  lappend faults "$electrical_left slew, load or fanout misses"
}
if {[llength $faults]} {
  error "ECO $eco_modes failed after the spacing rounds: [join $faults {, }]"
}
