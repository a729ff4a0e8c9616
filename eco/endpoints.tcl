source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)

# FAILING ENDPOINTS
# Before a revision's first round: the database timed at the revision's period
# (CORE_PERIOD_PS) on its own extraction, and every endpoint whose worst setup
# path at the slow corner fails, written as one line each for
# scripts/endpoint_classes.py: slack, start and end pin, their clocks, the
# data arrival, the cell stages, the delay of the first arc, and the hold
# buffers (cells named hold*) on the path.
set ::clock_tree_built 1
read_sdc constraints/narva_prn.sdc
set_propagated_clock [all_clocks]

# The flow leaves scan_en free, so that the enable tree gets timed. Here it is
# held at 0, as in sign-off's functional mode, so that each flop's functional
# path is the one classed.
set_case_analysis 0 [get_ports scan_en]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF_FILE)
}
set period [get_property [get_clocks clk_core] period]
puts [format "ENDPOINTS period %.1f ps: setup WNS %.1f TNS %.1f, hold WNS %.1f (ps)" $period \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min]]

proc pin_text {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return "port:[get_full_name $pin]"
  }
  return "pin:[get_full_name $pin]"
}

set slack_max [expr {[info exists ::env(ENDPOINT_SLACK_MAX)] ? $::env(ENDPOINT_SLACK_MAX) : 0}]
set out [open $::env(ENDPOINT_FILE) w]
puts $out "# period_ps $period, corner slow, setup, worst path per endpoint with slack below $slack_max ps"
puts $out "# slack_ps start end start_clock end_clock arrival_ps levels first_stage_ps hold_buffers"
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
foreach path $paths {
  set slack [sta::time_sta_ui [$path slack]]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock_name [expr {$start_clock eq "" || $start_clock eq "NULL" ? "none" : [get_name $start_clock]}]
  set end_clock_name [expr {$end_clock eq "" || $end_clock eq "NULL" ? "none" : [get_name $end_clock]}]
  set arrival [sta::time_sta_ui [$path data_arrival_time]]
  # The path's points: the number of cell outputs on it, and the delay of the
  # first arc out of the start (an SRAM's or a flop's clock to output).
  set levels 0
  set holds {}
  set first_stage ""
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous ne "" && $first_stage eq ""} {
      set first_stage [expr {$time - $previous}]
    }
    if {[get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
      incr levels
      regsub {/[^/]*$} [get_full_name $pin] {} inst_name
      if {[string match hold* $inst_name]} { lappend holds $inst_name }
    }
    set previous $time
  }
  if {$first_stage eq ""} { set first_stage 0.0 }
  set hold_text [expr {[llength $holds] ? [join $holds ,] : "-"}]
  puts $out [format "%.1f %s %s %s %s %.1f %d %.1f %s" $slack [pin_text $start] [pin_text $end] \
    $start_clock_name $end_clock_name $arrival $levels $first_stage $hold_text]
}
close $out
puts "ENDPOINTS written: [llength $paths] to $::env(ENDPOINT_FILE)"

# HOLD BUFFERS BY CLASS
# The worst setup slack through each hold buffer of a class listed by
# scripts/hold_classes.tcl, on any path, not only on an endpoint's worst one.
if {[info exists ::env(HOLD_CLASS_FILE)]} {
  set listing [open $::env(HOLD_CLASS_FILE)]
  set through {}
  while {[gets $listing line] >= 0} {
    lassign [split $line "\t"] name class
    set pin [get_pins -quiet "$name/Y"]
    if {$pin eq ""} { error "endpoints: hold buffer $name has no output pin Y" }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} { set slack 1e9 }
    dict lappend through $class [list $name $slack]
  }
  close $listing
  dict for {class members} $through {
    set worst [lindex [lsort -real -index 1 $members] 0]
    set failing 0
    foreach member $members { if {[lindex $member 1] < 0} { incr failing } }
    puts [format "HOLD BUFFERS %s: %d, %d on a failing setup path, worst setup slack %.1f ps through %s" \
      $class [llength $members] $failing [lindex $worst 1] [lindex $worst 0]]
  }
}
