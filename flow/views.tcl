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
set model_dir $::env(VIEW_MODEL_DIR)
set database  $build_dir/6_final.odb
file mkdir $views_dir $model_dir

# ----------------------------------------------------------------------------
# Parasitics of one corner
# ----------------------------------------------------------------------------

# Each timing view is written with the SPEF that goes out beside it. The kit
# has one extraction model, so both corners get the same resistance and
# capacitance. A database without wires gets estimated parasitics, which
# serve only for early views and are flagged in the log. Their SPEF is read
# back, because the estimates held in the session put img_ready 3.9 ps later
# at SS than its SPEF does in the view check.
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
    read_spef -corner $corner $spef
  } else {
    puts "VIEWS WARNING: no routes, parasitics estimated from placement"
    estimate_parasitics -placement -spef_file $spef
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Port arcs of the flat block
# ----------------------------------------------------------------------------

# write_timing_model leaves out the SDC's derates and writes only the latest
# clock-to-output arc. The same arcs are therefore measured here on the flat
# block with the derates applied, in ps: the setup and hold time at each
# input from the required times at its port, and the latest and earliest
# clock-to-output delay from the arrivals at each output. Uncertainty is left
# out because the chip adds its own.
proc write_port_arcs {path} {
  set_clock_uncertainty 0 [all_clocks]

  # The model's setup and hold times are single values. They are measured at
  # the transition of the SDC's port driver, because at an ideal transition
  # the setup time of ref_valid came out 11.7 ps short at SS. The timer then
  # holds a port's required time ahead of the driver, whose own delay the
  # chip counts again, so that delay is measured at the first load and added
  # back.
  set ideal [first_load_arrivals]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set driven [first_load_arrivals]

  set channel [open $path w]
  puts $channel [format "%-16s %-6s %-5s %-6s %10s %8s" port arc edge clock ps load_ff]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    set load_ff -
    if {!$input} {
      set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
      set load_ff [format %.3f [expr {1e15 * $load}]]
    }

    # The slack query makes sure the required times at the port exist
    get_property $port slack_max
    get_property $port slack_min
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach side {max min} {
      set arc [dict get [expr {$input ? {max setup min hold} : {max late min early}}] $side]
      foreach edge {rise fall} {
        set worst {}
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]

          # Only data launched at a rising clock edge, from an input delay at
          # an input and from a register at an output
          if {![regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> clock]} {
            continue
          }
          if {[llength [get_clocks -quiet $clock]] == 0 || [regexp { input } [$path tag]] != $input} {
            continue
          }

          # An input that reaches no timing check, such as a spare or a
          # constant one, is left with a required time of exactly zero.
          if {$input && [$path required] == 0.0} {
            continue
          }
          if {$input && ![dict exists $driven $name $side $edge]} {
            error "views: no load of $name to measure the port driver on"
          }
          if {$input} {
            set required [expr {1e12 * ([$path required] + [dict get $driven $name $side $edge] \
                                          - [dict get $ideal $name $side $edge])}]
          }
          switch -- $arc {
            setup {set value [expr {[get_property [get_clocks $clock] period] - $required}]}
            hold  {set value $required}
            late  -
            early {set value [expr {1e12 * [$path arrival]}]}
          }
          set later [expr {$arc eq "early" ? -1 : 1}]
          if {![dict exists $worst $clock] || $later * ($value - [dict get $worst $clock]) > 0} {
            dict set worst $clock $value
          }
        }
        $paths finish
        dict for {clock value} $worst {
          puts $channel [format "%-16s %-6s %-5s %-6s %10.3f %8s" $name $arc $edge $clock $value $load_ff]
        }
      }
    }
  }
  close $channel
}

# Latest and earliest arrival of each edge at the first load of every data
# input, in seconds
proc first_load_arrivals {} {
  sta::find_timing
  set arrivals {}
  foreach port [all_inputs -no_clocks] {
    set edges [[lindex [[sta::get_port_pin_error port $port] vertices] 0] out_edge_iterator]
    set load ""
    if {[$edges has_next]} {
      set load [[$edges next] to_pin]
    }
    $edges finish
    if {$load eq ""} {
      continue
    }
    foreach side {max min} {
      foreach edge {rise fall} {
        set times {}
        set paths [[lindex [$load vertices] 0] path_iterator $edge $side]
        while {[$paths has_next]} {
          lappend times [[$paths next] arrival]
        }
        $paths finish
        if {[llength $times]} {
          dict set arrivals [get_full_name $port] $side $edge [tcl::mathfunc::$side {*}$times]
        }
      }
    }
  }
  return $arrivals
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

    # The model is corrected to the measured arcs by view_liberty.py, which
    # writes the late and the early view of the corner. The block is timed
    # first: when write_timing_model timed it, the outputs measured after it
    # came out up to 12.6 ps early, even after a full update.
    sta::find_timing
    write_timing_model -library_name ${design_name}_$view $model_dir/${design_name}_$view.lib
    write_port_arcs $model_dir/${design_name}_$view.arcs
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
