# ============================================================================
# extract.tcl  Extraction of the routed layout for both corners
# ============================================================================

# The platform has one extraction model. Its SPEF is read for each corner
# by name: read once, the fast corner kept estimated wire loads.
proc extract_and_annotate {spef corners} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
