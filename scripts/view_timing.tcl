# ============================================================================
# view_timing.tcl  Port timing of the flat block or its Liberty view
# ============================================================================

set side      $::env(VIEW_SIDE)
set corner    $::env(VIEW_CORNER)
set root      [file normalize [file join [file dirname [info script]] ..]]
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_id [dict get {slow SS fast FF} $corner]

# ----------------------------------------------------------------------------
# Port groups and their outside delays
# ----------------------------------------------------------------------------

set groups {
  img_data        input  clk  444  {img_data[*]}
  img_valid       input  clk  444  {img_valid}
  img_ready       output clk  444  {img_ready}
  ref_data        input  clk  356  {ref_data[*]}
  ref_valid       input  clk  356  {ref_valid}
  ref_ready       output clk  356  {ref_ready}
  rec_ready       input  clk  400  {rec_ready}
  rec_valid       output clk  400  {rec_valid}
  rec_data        output clk  400  {rec_data[*]}
  thru_in         input  clk  400  {thru_in[*]}
  thru_out        output clk  400  {thru_out[*]}
  ahb_control     input  hclk 1250 {hsel haddr[*] htrans[*] hwrite hsize[*] hready}
  hwdata          input  hclk 1250 {hwdata[*]}
  ahb_response    output hclk 1250 {hreadyout hresp}
  hrdata          output hclk 1250 {hrdata[*]}
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

set data_inputs {}
foreach {name direction clock outside ports} $groups {
  if {$direction eq "input"} {
    lappend data_inputs {*}$ports
  }
}

if {$side eq "flat"} {
  # The SDC the views were written from, with the port driver put back on
  # the data inputs
  source $root/flow/corners.tcl
  read_corner_libraries [list $corner]
  read_db $::env(VIEW_DATABASE)

  # The SDC picks its reference register by the clock arrivals it sees, so
  # the SPEF is read first. It is read again after the SDC's port loads.
  read_spef -corner $corner $::env(VIEW_SPEF)
  read_tree_constraints
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports $data_inputs]
  read_spef -corner $corner $::env(VIEW_SPEF)
  foreach clock {clk hclk} {
    puts [format "VIEW_LATENCY %s %.2f" $clock [mean_clock_arrival $clock]]
  }
} else {
  # The view as a black box inside a top of the same ports, with the outside
  # delays moved by the block's mean clock arrival measured on the flat side.
  # The late view serves setup and the early view hold, as an integrator
  # reads them.
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner_id}_nldm_220122.lib.gz
  read_liberty -max $::env(VIEW_LIBERTY_LATE)
  read_liberty -min $::env(VIEW_LIBERTY_EARLY)
  read_verilog $::env(VIEW_WRAPPER)
  link_design ddb_view_top

  create_clock -name clk  -period 889  [get_ports clk]
  create_clock -name hclk -period 2500 [get_ports hclk]

  # An ideal clock would drop the insertion delay that the view's arcs
  # carry, so the clocks are propagated as on the flat side.
  set_propagated_clock [all_clocks]
  foreach clock {clk hclk} {
    set_clock_uncertainty -setup 27 [get_clocks $clock]
    set_clock_uncertainty -hold  8  [get_clocks $clock]
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay

  # The block's own derates are inside the view's arcs
  set_timing_derate -early 1.0 -cell_delay [get_cells u_block]
  set_timing_derate -late  1.0 -cell_delay [get_cells u_block]

  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports $data_inputs]
  set_load 4 [all_outputs]

  set latency [dict create clk $::env(VIEW_CLK_LATENCY) hclk $::env(VIEW_HCLK_LATENCY)]
  foreach {name direction clock outside ports} $groups {
    set mean [dict get $latency $clock]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max [expr {$mean + $outside}] [get_ports $ports]
      set_input_delay -clock $clock -min $mean [get_ports $ports]
    } else {
      set_output_delay -clock $clock -max [expr {$outside - $mean}] [get_ports $ports]
      set_output_delay -clock $clock -min [expr {-$mean}] [get_ports $ports]
    }
  }
}

# ----------------------------------------------------------------------------
# Worst path of each group
# ----------------------------------------------------------------------------

# The arc is the port's own timing, free of the outside delay: the setup or
# hold time at an input against the clock pin, or the clock-to-output delay.
proc report_groups {tag} {
  set periods {clk 889 hclk 2500}
  foreach {name direction clock outside ports} $::groups {
    set side_option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set worst ""
      foreach path [find_timing_paths $side_option [get_ports $ports] -path_delay $delay \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst ne "" && $slack >= [lindex $worst 0]} {
          continue
        }
        set points [get_property $path points]
        if {$direction eq "input"} {
          set start [get_property [lindex $points 0] arrival]
          set arc [expr {$delay eq "max" ? [dict get $periods $clock] - $slack - $start : $start - $slack}]
          set port [get_property $path startpoint]
        } else {
          set arc [get_property [lindex $points end] arrival]
          set port [get_property $path endpoint]
        }
        set worst [list $slack $arc [get_full_name $port]]
      }
      if {$worst eq ""} {
        puts "$tag $name $delay none none -"
      } else {
        puts [format "%s %s %s %.2f %.2f %s" $tag $name $delay {*}$worst]
      }
    }
  }
}

report_groups VIEW_TIMING

# The flat block is timed once more without derates, to show the share of
# each arc that they make up.
if {$side eq "flat"} {
  unset_timing_derate
  report_groups VIEW_NOMINAL
}
