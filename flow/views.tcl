# ============================================================================
# views.tcl  Hand-off views of the routed channel, one corner a run
# ============================================================================

# VIEW selects the run: abstract, slow, fast or shift. Each timing view
# is written with one corner loaded, since with several the fast view takes
# the slow clock-to-output. The SDCs come from VIEW_SDC_DIR, copies without
# set_driving_cell, because write_timing_model would count the port driver
# into every arc.

source [file join [file dirname [info script]] corners.tcl]

set view      $::env(VIEW)
set views_dir $::env(VIEW_DIR)
set sdc_dir   $::env(VIEW_SDC_DIR)
set database  $build_dir/6_final.odb
file mkdir $views_dir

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
    read_spef $build_dir/6_final.spef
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
    read_spef $build_dir/6_final.spef
    write_sdc -no_timestamp $views_dir/$design_name.shift.sdc
  }
  default {
    error "VIEW must be abstract, slow, fast or shift, not $view"
  }
}
