# ============================================================================
# views.tcl  Hand-off views of the routed channel, one corner a run
# ============================================================================

# VIEW selects the run: abstract, slow, fast or shift. Each timing view
# is written with one corner loaded, since with several the fast view takes
# the slow clock-to-output. The SDCs come from VIEW_SDC_DIR, copies without
# set_driving_cell, because write_timing_model would count the port driver
# into every arc.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]

set view      $::env(VIEW)
set views_dir $::env(VIEW_DIR)
set sdc_dir   $::env(VIEW_SDC_DIR)
set database  $build_dir/6_final.odb
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Parasitics of one corner
# ----------------------------------------------------------------------------

# Each timing view is written with the SPEF that goes out beside it. The kit
# has one extraction model, so both corners get the same resistance and
# capacitance. A database without wires gets estimated parasitics, which
# serve only for early views and are flagged in the log.
proc annotate_view {corner spef} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_and_annotate $spef [list $corner]
  } elseif {[grt::have_routes]} {
    puts "VIEWS WARNING: no detailed routes, parasitics estimated from global routes"
    estimate_parasitics -global_routing -spef_file $spef
  } else {
    puts "VIEWS WARNING: no routes, parasitics estimated from placement"
    estimate_parasitics -placement -spef_file $spef
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

switch -- $view {
  abstract {
    read_corner_libraries {slow}
    read_db $database
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views_dir/$design_name.v
  }
  slow -
  fast {
    read_corner_libraries [list $view]
    read_db $database
    set sdc_files [list $sdc_dir/$design_name.func.sdc]
    read_tree_constraints
    annotate_view $view $views_dir/${design_name}_$view.spef
    if {$view eq "slow"} {
      write_sdc -no_timestamp $views_dir/$design_name.func.sdc
    }
    write_timing_model -library_name ${design_name}_$view $views_dir/${design_name}_$view.lib
  }
  shift {
    read_corner_libraries {slow}
    read_db $database
    set sdc_files [list $sdc_dir/$design_name.shift.sdc]
    read_tree_constraints
    read_spef $views_dir/${design_name}_slow.spef
    write_sdc -no_timestamp $views_dir/$design_name.shift.sdc
  }
  default {
    error "VIEW must be abstract, slow, fast or shift, not $view"
  }
}
