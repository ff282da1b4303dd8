# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock domain, stitched by location
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

read_db $build/4_global_place.odb
set_wire_models

set block [ord::get_db_block]
set db    [ord::get_db]

# =============================================================================
# Clock domain of each scan flop
# =============================================================================

# A flop's domain is the clock root behind its clock pin: the core OR, one
# of the two control muxes, or a clock port. Unit gates and buffers are
# passed through.
set roots {
  u_clock_ctrl.u_core_or.u_or        core
  u_clock_ctrl.u_fast_scan_mux.u_mux fast
  u_clock_ctrl.u_slow_scan_mux.u_mux slow
}
set domain_order {core adc apb fast slow}

# Each clock net is traced once, from its driver
proc clock_root {net} {
  global roots known_roots
  set name [$net getName]
  if {[info exists known_roots($name)]} {
    return $known_roots($name)
  }
  foreach bterm [$net getBTerms] {
    return [set known_roots($name) [dict get {clk_adc adc pclk apb clk_fast fast scan_clk core} [$bterm getName]]]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "clock net $name has no driver" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $roots [$inst getName]]} {
    set root [dict get $roots [$inst getName]]
  } elseif {[string match ICG* $master]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
  } elseif {[regexp {^(BUF|INV|HB)} $master]} {
    set root [clock_root [[$inst findITerm A] getNet]]
  } else {
    error "clock net $name is driven by $master"
  }
  return [set known_roots($name) $root]
}

foreach domain $domain_order {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  lappend flops($domain) [list $inst $x $y]
}

# =============================================================================
# Order by location
# =============================================================================

# Each domain is walked in bands across the die, alternating direction, so
# that consecutive flops are neighbours.
set band [ord::microns_to_dbu 10.8]
set order {}
foreach domain $domain_order {
  set keyed {}
  foreach entry $flops($domain) {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $inst $domain]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lrange $entry 2 3]
  }
  puts "Domain $domain: [llength $flops($domain)] flops"
}

# =============================================================================
# Chains
# =============================================================================

set total  [llength $order]
set length [expr {int(ceil(double($total) / $scan_chains))}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}

# A chain must not end on a synchronizer's first stage, which would then
# drive a port besides its second stage. The chain's last other flop moves
# to its end instead.
proc first_stage {inst} {
  return [string match *.meta [$inst getName]]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set i [expr {[llength $members] - 1}]
  while {$i >= 0 && [first_stage [lindex $members $i 0]]} {
    incr i -1
  }
  if {$i >= 0} {
    set moved [lindex $members $i]
    set members [lreplace $members $i $i]
    lappend members $moved
  }
  lset chains $chain $members
}

# =============================================================================
# Stitch
# =============================================================================

set lockup_master [$db findMaster $lockup_cell]
set report {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  set previous ""
  set lockups 0
  set domains {}
  foreach entry [lindex $chains $chain] {
    lassign $entry flop domain
    if {$previous ne "" && $domain ne $previous_domain} {
      # Lockup latch, open while the launching clock is low. It stands at
      # the launching flop, on whose clock tree it hangs: placed at the
      # capturing flop (r06), scan_lockup_7_1 stood 122 um from its clock
      # net's driver, and its clock pin had 98.4 ps of slew at TT.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]_qn"]
      [$flop findITerm QN] connect $net
    }
    if {$domain ni $domains} { lappend domains $domain }
    set previous $flop
    set previous_domain $domain
  }

  # The output port leaves its tie cell for the last flop's output, gated by
  # scan_mode so that outside test a chain ending on a flop without reset
  # shows no unknown
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
  set net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $net
  lassign [$previous getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $scan_out disconnect
  $scan_out connect $net

  set flop_count [llength [lindex $chains $chain]]
  lappend report [format {{"chain": %d, "flops": %d, "lockups": %d, "inversions": %d, "domains": [%s], "last": "%s"}} \
    $chain $flop_count $lockups $flop_count [join [lmap d $domains {format {"%s"} $d}] ", "] [string map {\\ ""} [$previous getName]]]
}

# Every SDFH output is inverted, so a chain of N flops inverts N times
set file [open $build/scan_chains.json w]
puts $file "\{\"chains\": \[\n  [join $report ",\n  "]\n\]\}"
close $file

# The buffers that took the ties to the scan outputs now drive nothing
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# Ties that drove only scan outputs are removed
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# =============================================================================
# Scan enable tree
# =============================================================================

# scan_en reaches every scan flop and unit clock gate. A buffer for each
# tile of the die takes its loads by location, so that repair only has to
# split nets of a few hundred pins.
set scan_enable  [[$block findBTerm scan_en] getNet]
set tile         [ord::microns_to_dbu $scan_enable_tile]
set buffer_cell  [$db findMaster $scan_enable_buffer]
set tiles        [dict create]
foreach iterm [$scan_enable getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
}

set index 0
dict for {key loads} $tiles {
  lassign $key column row
  set buffer [odb::dbInst_create $block $buffer_cell "scan_enable_buffer_$index"]
  set net    [odb::dbNet_create $block "scan_enable_$index"]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$column * $tile + $tile / 2}] [expr {$row * $tile + $tile / 2}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "Scan enable: $index tile buffers"

global_connect
write_db $build/5_scan_stitch.odb
