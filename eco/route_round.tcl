source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]

# NETS OF EARLIER ATTEMPTS
if {[file exists $::env(ECO_REROUTE_FILE)]} {
  set channel [open $::env(ECO_REROUTE_FILE)]
  while {[gets $channel name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO: no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  close $channel
}

# NETS WITHOUT GUIDES
# A net whose wires were removed to be routed again needs guides, and the
# incremental global routing before this script does not always write them:
# in the second repair round of run release-7, 5 of the 21 nets to reroute
# had neither wires nor guides, and the router left them unrouted. Where any
# such net is found, the whole design is globally routed again with the
# flow's layer settings; the kept nets then lose their guides below, as
# always, so only nets without wires are routed.
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend unguided [$net getName]
}
if {[llength $unguided]} {
  puts "ECO route: [llength $unguided] nets without wires or guides ([lrange $unguided 0 9]), global routing again"
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route
  foreach name $unguided {
    if {![llength [[$block findNet $name] getGuides]]} { error "ECO: net $name has no guides after global routing" }
  }
} else {
  puts "ECO route: every net without wires has guides"
}

# GUIDES
# Nets that kept their wires lose their guides, so the router leaves them as
# they are unless a violation lies on them.
set kept 0
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  } elseif {[llength [$net getGuides]] > 0} {
    incr routed
  }
}
puts "ECO route: $routed nets to route, $kept kept as routed"

# NON-DEFAULT RULES
# The first routing tapered the clock nets' non-default rule (double spacing,
# same width) to the default one at their pins, and the router does not read
# the taper back. Each kept clock net then broke its rule against the rails at
# its pins, and five more iterations did not repair it. Kept nets are therefore
# routed under the default rule, and their own rule is restored before the
# checks. New wires may then lie at default spacing beside a clock net.
set rules {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
  dict set rules [$net getName] [$net getNonDefaultRule]
  $net setNonDefaultRule NULL
}
puts "ECO route: [dict size $rules] kept nets routed under the default rule"

set base [file rootname $::env(ECO_OUTPUT)]
set route_log ${base}_route.log
set route_command "detailed_route -output_drc ${base}_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1"
if {[catch {tee -file $route_log $route_command} message]} {
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} { error $message }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin_name]] }
  if {$iterm eq "NULL"} { error "ECO: no pin $pin_name ($message)" }
  set net [$iterm getNet]
  if {[$net getWire] eq "NULL"} { error "ECO: $pin_name is on a net without wires ($message)" }
  set channel [open $::env(ECO_REROUTE_FILE) a]
  puts $channel [$net getName]
  close $channel
  puts "ECO route: $pin_name has no access point, net [$net getName] is routed again"
  exit 2
}

dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}

# CHECKS
# A database that fails them is written aside for inspection.
set violations [drt::detailed_route_num_drvs]
set complete [design_is_routed -verbose]
puts "ECO route: $violations violations, every net routed: $complete"
if {$violations != 0 || !$complete} {
  write_db ${base}_failed.odb
  error "ECO: detailed routing left $violations violations, every net routed: $complete"
}

# FILL AND SUPPLY
# A database that had fill gets it back.
if {$::env(ECO_FILL)} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

write_db $::env(ECO_OUTPUT)
