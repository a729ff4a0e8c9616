set block [ord::get_db_block]

# SYNCHRONIZER FIRST STAGES
# The first flop reached from each reset pin through buffers and inverters
# only. It stays a plain flop, so that nothing but the pin drives its D.
set first_stages {}
foreach port {rst_core_n rst_axi_n} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend first_stages [$inst getName]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
}
if {[llength $first_stages] != 2} {
  error "expected one synchronizer first stage per reset pin, found: $first_stages"
}
puts "Synchronizer first stages kept unscanned: [join $first_stages {, }]"

# SCAN SWAP
# Each DFFHQNx<n> becomes SDFHx<n> of the same Vt under the same name. Both
# have only QN and the same D polarity. SI is stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  if {$name in $first_stages} continue
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped"
