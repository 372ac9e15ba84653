# ============================================================================
# pin_abstract.tcl  Abstract and view SDC of the power grid database
# ============================================================================

# Pins and supply straps are final after the power grid stage, so the pin
# table is written from this database before the block is placed.

source [file join [file dirname [info script]] .. flow corners.tcl]

set out_dir $::env(PIN_DIR)
set mode    $::env(PIN_MODE)

read_corner_libraries {slow}
read_db $build_dir/3_pdn.odb
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design_name.lef
}

set sdc_files [list $out_dir/sdc_in/$design_name.$mode.sdc]
read_tree_constraints
write_sdc -no_timestamp $out_dir/$design_name.$mode.sdc
