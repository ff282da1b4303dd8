# -----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
set build $::env(BUILD)

# Extraction drops the router's patches from the database in its session, so
# each round extracts in a session of its own that writes only the SPEF.
proc eco_session {log round} {
  set ::env(ECO_ROUND) $round
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $::build/logs/$log.log flow/eco.tcl \
    >@ stdout 2>@ stderr
}

# =============================================================================
# Rounds
# =============================================================================

# Each round of eco_rounds extracts, then repairs where its mode misses. A
# round without a miss changes nothing. Every repair pays for a detailed
# route, so the rounds are few.
# The router of an ECO computes pin access afresh, and where a routed net's
# wire meets a pin at a point that is no longer among the pin's access points
# it stops with DRT-1231, on a net that the ECO did not touch. Such a net
# loses its wire too (its pins are listed in REROUTE_FILE) and the session
# runs again, up to eco_access_retries times. Every session that routes (the
# rule step and each repair) runs so.
proc routed_session {log_base round} {
  set reroute_file $::build/logs/${log_base}_reroute.txt
  set pins {}
  for {set attempt 1} {$attempt <= $::eco_access_retries} {incr attempt} {
    set fh [open $reroute_file w]
    puts $fh [join $pins \n]
    close $fh
    set ::env(REROUTE_FILE) $reroute_file
    set log ${log_base}_$attempt
    if {![catch {eco_session $log $round}]} {
      unset ::env(REROUTE_FILE)
      return
    }
    set fh [open $::build/logs/$log.log]
    set text [read $fh]
    close $fh
    set new [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $new]} {
      error "ECO: session $log failed for another reason than DRT-1231 (logs/$log.log)"
    }
    foreach {line pin} $new {
      lappend pins $pin
    }
    puts "ECO: session $log stopped at DRT-1231 on [join [lmap {line pin} $new {set pin}]]; routing those nets again too"
  }
  error "ECO: DRT-1231 after $::eco_access_retries sessions of $log_base (pins: $pins)"
}

if {![info exists ::env(ECO_ROUND)]} {
  set input 9_route.odb
  # Nets on a rule of double width (eco_spacing_only_rules) first take a
  # rule of double spacing alone and are routed again
  routed_session 10_eco_0_rules "rules $input 10_eco_0.odb - - -"
  set input 10_eco_0.odb
  # ECO_RULES_ONLY=1 stops after the rule step
  if {[info exists ::env(ECO_RULES_ONLY)] && $::env(ECO_RULES_ONLY)} {
    exit
  }
  set index 0
  foreach {mode corner repair} $eco_rounds {
    incr index
    set output 10_eco_$index.odb
    eco_session 10_eco_${index}_extract "extract $input 10_eco_$index.spef $mode $corner $repair"
    routed_session 10_eco_${index}_repair "repair $input $output $mode $corner $repair"
    set input $output
  }
  file copy -force $build/$input $build/10_eco.odb
  exit
}

lassign $::env(ECO_ROUND) step input output mode corner repair
set repair [split $repair +]
# load.tcl reads both corners when CORNER is empty
if {$step in {extract rules}} {
  set ::env(CORNER) slow
} elseif {$corner eq "slow+fast"} {
  set ::env(CORNER) ""
} else {
  set ::env(CORNER) $corner
}
source flow/load.tcl

read_db $build/$input
set_wire_models
set block [ord::get_db_block]

# =============================================================================
# Rules
# =============================================================================

# A wire of twice the minimum width is no width of the layers' width tables,
# and where it meets a via of the default width the merged shape is not a
# rectangle: r06 ended detailed routing with Rect Only markers on the trunk
# nets alone. Those nets take a rule of double spacing only, lose their
# wires, and are routed again along their guides.
proc wider_than_default {rule} {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
      return 1
    }
  }
  return 0
}

# Nets whose pins the router found without access at an earlier attempt of
# the session (REROUTE_FILE) lose their wires
proc reroute_listed {} {
  set block [ord::get_db_block]
  set rerouted {}
  if {![info exists ::env(REROUTE_FILE)] || ![file exists $::env(REROUTE_FILE)]} {
    return {}
  }
  set fh [open $::env(REROUTE_FILE)]
  set pins [split [string trim [read $fh]] \n]
  close $fh
  foreach pin $pins {
    if {$pin eq ""} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: pin $pin of the reroute list is not in the database"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
  }
  puts "ECO: [llength $rerouted] nets routed again for pin access: $rerouted"
  return $rerouted
}

# A lockup latch that the tree stage hung one level up its tree, on a net
# whose driver stands farther than lockup_relink_um away, moves to the net of
# the same tree whose driver stands nearest, and both nets are routed again.
# r06's scan_lockup_7_1 hung on a net driven from 122 um away, and its clock
# pin had 98.4 ps of slew at TT against the kit's 60. The tree stage now
# keeps such latches on their leaf nets; this step mends a database built
# before that.
proc relink_lockups {} {
  set block [ord::get_db_block]
  set relinked {}
  foreach inst [$block getInsts] {
    if {![is_lockup_latch $inst]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    lassign [$clock_pin getAvgXY] found lx ly
    set distance [expr {(abs($dx - $lx) + abs($dy - $ly)) / 1000.0}]
    if {$distance <= $::lockup_relink_um} continue
    # The nets of the same tree: from its root down through the tree's
    # buffers; the one whose driver stands nearest the latch takes it
    set root $net
    while {1} {
      set root_driver [$root getFirstOutput]
      if {$root_driver eq "NULL" || ![string match clkbuf_* [[$root_driver getInst] getName]]} break
      set above [[[$root_driver getInst] findITerm A] getNet]
      if {$above eq "NULL"} break
      set root $above
    }
    set best ""
    set best_distance 1e12
    set queue [list $root]
    while {[llength $queue]} {
      set queue [lassign $queue tree_net]
      foreach iterm [$tree_net getITerms] {
        set child [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match clkbuf_* [$child getName]]} continue
        set output [$child findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend queue [$output getNet]
        lassign [$output getAvgXY] found cx cy
        set child_distance [expr {abs($cx - $lx) + abs($cy - $ly)}]
        if {$child_distance < $best_distance} {
          set best [$output getNet]
          set best_distance $child_distance
        }
      }
    }
    if {$best eq "" || $best_distance / 1000.0 >= $distance} {
      puts "ECO lockups: [$inst getName] stays on [$net getName] ([format %.1f $distance] um), no nearer net of its tree"
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    foreach changed [list $net $best] {
      set wire [$changed getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "ECO lockups: [$inst getName] from [$net getName] ([format %.1f $distance] um from its driver) to [$best getName] ([format %.1f [expr {$best_distance / 1000.0}]] um)"
    lappend relinked [$inst getName]
  }
  return $relinked
}

# A data input whose net reaches more than one cell gets a buffer beside its
# pin. The placement stage buffers every data port, but scan_en's net was
# split afterwards by the placement repair: in r19 it ran from its pin on the
# south edge to two fanout buffers far inside, so that the port saw 13.5 fF
# of wire. A Liberty model lumps that into the pin's capacitance, and the
# model check's driver then took 21.6 ps where flat timing, on the wire's
# RC, took about 13: scan_en's slack in shift differed by 8 to 9 ps at SS
# (setup and hold). With a buffer beside the pin the port sees one input.
set port_buffer_cell BUFx6f_ASAP7_75t_R
set port_buffer_clock_ports {clk_fast clk_adc pclk scan_clk}
proc buffer_input_ports {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::port_buffer_cell]
  set buffered {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $::port_buffer_clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set loads [$net getITerms]
    if {[llength $loads] < 2} continue
    lassign [$bterm getFirstPinLocation] found px py
    if {!$found} {
      error "ECO ports: [$bterm getName] has no placed pin"
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set inner [odb::dbNet_create $block port_buffer_${name}_net]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    # Beside the pin, inside the core; legalized below
    set core [$block getCoreArea]
    set x [expr {min(max($px, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($py, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffered "[$bterm getName] ([llength $loads] loads)"
  }
  if {[llength $buffered]} {
    # Only the new buffers move in legalization
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match port_buffer_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
    # The loads' nets keep their wires but for the new net's
    foreach inst [$block getInsts] {
      if {![string match port_buffer_* [$inst getName]]} continue
      lassign [$inst getLocation] bx by
      puts "ECO ports: [$inst getName] at ([expr {$bx / 1000.0}], [expr {$by / 1000.0}]) um"
    }
  }
  puts "ECO ports: [llength $buffered] data inputs buffered beside their pins: [join $buffered {, }]"
  return $buffered
}

if {$step eq "rules"} {
  # Global routing follows the edits: a relinked latch needs a guide to its
  # new net
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_min_layer-$max_routing_layer
  global_route -start_incremental
  set moved {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ni $eco_spacing_only_rules || ![wider_than_default $rule]} continue
    set spacing_rule [$rule getName]_spacing
    if {[$block findNonDefaultRule $spacing_rule] eq "NULL"} {
      create_ndr -name $spacing_rule -spacing *2
    }
    assign_ndr -ndr $spacing_rule -net [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend moved [$net getName]
  }
  puts "ECO rules: [llength $moved] nets moved to a rule of double spacing: $moved"
  set relinked [relink_lockups]
  set buffered [buffer_input_ports]
  set rerouted [reroute_listed]
  if {![llength $moved] && ![llength $relinked] && ![llength $buffered] && ![llength $rerouted]} {
    file copy -force $build/$input $build/$output
    exit
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $route_end_iteration -verbose 1 \
    -output_drc $build/reports/10_eco_drc_[file rootname $output].rpt
  global_connect
  write_db $build/$output
  exit
}

# =============================================================================
# Extraction
# =============================================================================

if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$output
  exit
}

set spef $build/10_eco_[regsub {^10_eco_(\d+)\.odb$} $output {\1}].spef
set ::clock_tree_built 1
foreach file $mode_sdc($mode) {
  read_sdc $file
}
# The kit has one set of extraction rules, so every corner reads one SPEF
foreach loaded $corners {
  read_spef -corner $loaded $spef
}

# With both corners loaded, the forwarded clock's fast-corner latency takes
# the slow corner's delay up to its source, so the stream outputs show hold
# misses that a one-corner session (and sign-off) does not. Their hold is
# left out of this session alone; the tree stage repaired it at the fast
# corner by itself, and sign-off times it again.
if {[llength $corners] > 1} {
  set_false_path -hold -to [get_ports {sym_data* sym_valid rpt_data* rpt_valid}]
}

with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold  {report_worst_slack -min -digits 1}
puts "ECO round: $mode $corner [join $repair +], routed: [string trim $setup] | [string trim $hold]"

set misses 0
if {"setup" in $repair && [worst_slack -max] < 0} {
  incr misses
}
if {"hold" in $repair && [worst_slack -min] < 0} {
  incr misses
}
# Counted with scan_en free, as repair_design below sees it: case analysis
# holds scan_en at 0 outside shift, and a constant net has no slew to count
if {$mode ne "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
}
puts "ECO round: $slew_misses pins over the slew limit, $cap_misses over the capacitance limit"
if {"design" in $repair && ($slew_misses || $cap_misses)} {
  incr misses
}
if {!$misses} {
  puts "SUMMARY eco $mode $corner | no miss to repair | [string trim $setup] | [string trim $hold]"
  file copy -force $build/$input $build/$output
  exit
}

# =============================================================================
# Repair
# =============================================================================

# Where each cell stands and what it is, to find what the repair touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_min_layer-$max_routing_layer
global_route -start_incremental

set crowded_cells [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
set delay_cells   [get_lib_cells HB*_ASAP7*]
set_dont_use $crowded_cells
unset_dont_use $delay_cells
# scan_en is free for repair_design alone (flow/repair.tcl says why)
if {"design" in $repair} {
  if {$mode ne "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
  if {$mode ne "shift"} {
    set_case_analysis 0 [get_ports scan_en]
  }
}
if {"setup" in $repair} {
  repair_timing -setup -setup_margin $eco_setup_margin -verbose
}
if {"hold" in $repair} {
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
}

# Only new and changed cells move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved lose their wires and are routed again
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}
foreach net [dict values $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] new or changed cells, [dict size $rerouted] nets routed again"
reroute_listed

global_route -end_incremental
detailed_route -droute_end_iter $route_end_iteration -verbose 1 \
  -output_drc $build/reports/10_eco_drc_[file rootname $output].rpt
global_connect
write_db $build/$output

# Timing on estimates for the new wires; the next round extracts them
estimate_parasitics -global_routing
with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold  {report_worst_slack -min -digits 1}
puts "SUMMARY eco $mode $corner | repaired | [string trim $setup] | [string trim $hold] (estimated on changed nets)"
