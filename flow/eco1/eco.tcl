# -----------------------------------------------------------------------------
# eco.tcl : false-detection counter on release 1.0's routed database
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/eco1/settings.tcl
set build $::env(BUILD)

# Each step runs in an openroad session of its own, as in release 1.0's ECO
# stage: extraction drops the router's patches from the database in its
# session, so it writes only the SPEF.
proc eco_session {log round} {
  set ::env(ECO_ROUND) $round
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $::build/logs/$log.log flow/eco1/eco.tcl \
    >@ stdout 2>@ stderr
}

# A routed session that stops at DRT-1231 (a pin without an access point on a
# net that the ECO did not touch) runs again with those nets' wires removed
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
      error "ECO1: session $log failed for another reason than DRT-1231 (logs/$log.log)"
    }
    foreach {line pin} $new {
      lappend pins $pin
    }
    puts "ECO1: session $log stopped at DRT-1231; routing those nets again too"
  }
  error "ECO1: DRT-1231 after $::eco_access_retries sessions of $log_base (pins: $pins)"
}

# =============================================================================
# Sessions
# =============================================================================

if {![info exists ::env(ECO_ROUND)]} {
  file mkdir $build/logs $build/reports
  eco_session 1_edit "edit $::env(ECO1_START) 1_edit.odb - - -"
  set input 1_edit.odb

  # Repair on the global routes first, so that one detailed route serves
  set index 0
  foreach {mode corner repair} $eco1_rounds {
    incr index
    set output 2_estimate_$index.odb
    eco_session 2_estimate_$index "estimate $input $output $mode $corner $repair"
    set input $output
  }
  routed_session 3_route "route $input 3_route.odb - - -"
  set input 3_route.odb

  # Then on the extracted wires; a round without a miss changes nothing
  set index 0
  foreach {mode corner repair} $eco1_rounds {
    incr index
    set output 4_repair_$index.odb
    eco_session 4_repair_${index}_extract "extract $input 4_repair_$index.spef $mode $corner $repair"
    routed_session 4_repair_$index "repair $input $output $mode $corner $repair"
    set input $output
  }
  file copy -force $build/$input $build/10_eco.odb
  exit
}

lassign $::env(ECO_ROUND) step input output mode corner repair
set repair [split $repair +]
if {$step in {edit extract route}} {
  set ::env(CORNER) slow
} else {
  set ::env(CORNER) $corner
}
source flow/load.tcl

if {[file pathtype $input] eq "relative" && [file dirname $input] eq "."} {
  set input $build/$input
}
read_db $input
set_wire_models
set block [ord::get_db_block]
set db    [ord::get_db]

# Nets whose pins the router found without access at an earlier attempt of
# the session lose their wires
proc reroute_listed {} {
  if {![info exists ::env(REROUTE_FILE)] || ![file exists $::env(REROUTE_FILE)]} {
    return {}
  }
  set fh [open $::env(REROUTE_FILE)]
  set pins [split [string trim [read $fh]] \n]
  close $fh
  set rerouted {}
  foreach pin $pins {
    if {$pin eq ""} continue
    set iterm [$::block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO1: pin $pin of the reroute list is not in the database"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
  puts "ECO1: [llength $rerouted] nets routed again for pin access: $rerouted"
  return $rerouted
}

proc read_list {file} {
  set fh [open $file]
  set names [split [string trimright [read $fh] \n] \n]
  close $fh
  return $names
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

# =============================================================================
# Detailed route
# =============================================================================

if {$step eq "route"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_min_layer-$max_routing_layer
  if {[llength [reroute_listed]]} {
    global_route -start_incremental
    global_route -end_incremental
  }
  detailed_route -droute_end_iter $route_end_iteration -verbose 1 \
    -output_drc $build/reports/eco1_drc_[file rootname $output].rpt
  global_connect
  write_db $build/$output
  exit
}

if {$step eq "edit"} {

# =============================================================================
# Release 1.0's cells and nets
# =============================================================================

# Listed once, before any edit: no later session may touch them
set base_cells {}
set fh [open $build/base_cells.txt w]
foreach inst [$block getInsts] {
  puts $fh [$inst getName]
  dict set base_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
close $fh
set base_nets {}
set fh [open $build/base_nets.txt w]
foreach net [$block getNets] {
  puts $fh [$net getName]
  dict set base_nets [$net getName] 1
}
close $fh

# ECO1_NO_ROUTE=1 writes the edited database unrouted, for a trial of the
# logic on an earlier stage
set no_route [expr {[info exists ::env(ECO1_NO_ROUTE)] && $::env(ECO1_NO_ROUTE)}]
if {!$no_route} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_min_layer-$max_routing_layer
  global_route -start_incremental
}

# =============================================================================
# Queries
# =============================================================================

# Bus bits of register names are escaped in the database
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO1: no cell $name in the start database"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO1: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

# A data port's net ends in the buffer that the flow put beside its pin, or
# in a hold buffer; new logic reads that buffer's output, so that the port
# keeps one input
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO1: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "A"} {
      return [[$inst findITerm Y] getNet]
    }
  }
  puts "ECO1: port $name has [llength $loads] loads and no buffer of its own; new logic joins its net"
  return $net
}

# =============================================================================
# New cells and nets
# =============================================================================

set new_insts {}
set net_index 0

proc new_net {tag} {
  set name $::eco1_prefix[regsub -all {[^A-Za-z0-9_]} $tag _]
  while {[$::block findNet $name] ne "NULL"} {
    set name ${name}_[incr ::net_index]
  }
  return [odb::dbNet_create $::block $name]
}

proc new_inst {master name} {
  set lib_cell [$::db findMaster $master]
  if {$lib_cell eq "NULL"} {
    error "ECO1: no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "ECO1: cell $name exists already"
  }
  set inst [odb::dbInst_create $::block $lib_cell $name]
  lappend ::new_insts $inst
  return $inst
}

# A cell of the edit: its inputs as pin and net pairs, its output on a new
# net of its name, which is returned
proc gate {master name args} {
  set inst [new_inst $master $::eco1_prefix$name]
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  set net [new_net ${name}_out]
  [$inst findITerm Y] connect $net
  return $net
}

# Each 1.0 net that new logic reads feeds it through one new buffer, so that
# the net gains a single load and the new loads sit on a net of the ECO's
array set taps {}
proc tap {net} {
  set name [$net getName]
  if {[info exists ::taps($name)]} {
    return $::taps($name)
  }
  set tag tap_[regsub -all {[^A-Za-z0-9_]} $name _]
  set buffer [new_inst $::eco1_tap_cell $::eco1_prefix$tag]
  [$buffer findITerm A] connect $net
  set out [new_net ${tag}_out]
  [$buffer findITerm Y] connect $out
  return [set ::taps($name) $out]
}

proc register_qn {name} {
  return [tap [pin_net $name QN]]
}

proc port {name} {
  return [tap [port_net $name]]
}

# The D pin of a 1.0 register takes the edit's output; the logic that drove
# it feeds the edit. Returns the old D net.
proc edit_d {name} {
  set pin [[find_inst $name] findITerm D]
  set net [$pin getNet]
  $pin disconnect
  return $net
}

proc drive_d {name net} {
  [[find_inst $name] findITerm D] connect $net
}

# =============================================================================
# Counter
# =============================================================================

# The new registers and their logic cones, copied from the resynthesized
# netlist (flow/eco1/patch_cone.py). Every register keeps its name and takes
# the scan twin of its master, as scan_swap.tcl gives 1.0's registers.
package require json
set fh [open $build/patch_cone.json]
set cone [json::json2dict [read $fh]]
close $fh

array set cone_nets {}
proc cone_net {name} {
  if {[dict exists $::cone boundary $name]} {
    set source [dict get $::cone boundary $name]
    if {[dict exists $source port]} {
      return [port [dict get $source port]]
    }
    return [tap [pin_net [dict get $source register] [dict get $source pin]]]
  }
  if {![info exists ::cone_nets($name)]} {
    set ::cone_nets($name) [new_net net$name]
  }
  return $::cone_nets($name)
}

set counter_flops {}
foreach cell [dict get $cone cells] {
  set master [dict get $cell master]
  set name [dict get $cell name]
  if {[dict get $cell register]} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      error "ECO1: register $name is a $master, which has no scan twin here"
    }
    set inst [new_inst SDFHx${drive}_ASAP7_75t_$flavour [db_name $name]]
    lappend counter_flops $inst
  } else {
    set inst [new_inst $master ${eco1_prefix}cone[string trim $name _]]
  }
  dict for {pin net} [dict get $cell pins] {
    if {$pin eq "CLK"} continue
    if {[regexp {^1'[bh]} $net]} {
      error "ECO1: $name/$pin is tied to $net"
    }
    [$inst findITerm $pin] connect [cone_net $net]
  }
}
puts "ECO1: counter of [llength [dict get $cone cells]] cells, [llength $counter_flops] registers, [dict size [dict get $cone boundary]] 1.0 nets read"

# True count bit i, as the read edit needs it: the inverse of its QN
proc count_qn {bit} {
  return [[[find_inst "u_apb_regs.falsedet_count\[$bit\]"] findITerm QN] getNet]
}

# =============================================================================
# Decode of 0x030 and the read edit
# =============================================================================

# Registers' QN pins hold the inverse of their value
set addr_low {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend addr_low [register_qn "u_reg_cdc.addr_hold\[$bit\]"]
}
set zero_3_0  [gate AND4x1_ASAP7_75t_L addr_zero_3_0 A [lindex $addr_low 0] B [lindex $addr_low 1] C [lindex $addr_low 2] D [lindex $addr_low 3]]
set zero_9_6  [gate AND4x1_ASAP7_75t_L addr_zero_9_6 A [lindex $addr_low 6] B [lindex $addr_low 7] C [lindex $addr_low 8] D [lindex $addr_low 9]]
set ones_5_4  [gate NOR2x1_ASAP7_75t_L addr_ones_5_4 A [lindex $addr_low 4] B [lindex $addr_low 5]]
set falsedet_select [gate AND5x1_ASAP7_75t_L falsedet_select A $zero_3_0 B $zero_9_6 C $ones_5_4 D [lindex $addr_low 10] E [lindex $addr_low 11]]

set access_active [gate INVx1_ASAP7_75t_L access_active A [register_qn u_reg_cdc.access_active]]
set falsedet_take_low [gate NAND2x1_ASAP7_75t_L falsedet_take_low A $falsedet_select B $access_active]

# The read data of an unlisted address is 0, so the count joins each bit by
# an OR while the hold register takes read data
for {set bit 0} {$bit < 16} {incr bit} {
  set register "u_reg_cdc.rdata_hold\[$bit\]"
  set read [gate NOR2x1_ASAP7_75t_L falsedet_read_$bit A $falsedet_take_low B [count_qn $bit]]
  set old [edit_d $register]
  drive_d $register [gate OR2x2_ASAP7_75t_L rdata_hold_d_$bit A $old B $read]
}

# =============================================================================
# Error of 0x030
# =============================================================================

# The core's reset as the synchronizer gives it, with the scan bypass
set scan_mode     [port scan_mode]
set scan_mode_low [gate INVx1_ASAP7_75t_L scan_mode_low A $scan_mode]
set rst_n_low     [gate INVx1_ASAP7_75t_L rst_n_low A [port rst_n]]
set core_running  [gate AOI22x1_ASAP7_75t_L core_running A1 $scan_mode A2 $rst_n_low B1 $scan_mode_low B2 [register_qn {u_reset_core.chain[1]}]]

# 0x030 no longer ends with an error once the core has left its reset
set error_keep [gate NAND3x1_ASAP7_75t_L falsedet_error_keep A $falsedet_select B $access_active C $core_running]
set old [edit_d u_reg_cdc.error_hold]
drive_d u_reg_cdc.error_hold [gate AND2x2_ASAP7_75t_L error_hold_d A $old B $error_keep]

# =============================================================================
# ID revision
# =============================================================================

# The ID read in the APB setup phase loads prdata with 0x1CEF0002 in place of
# 0x1CEF0001: bit 0 is cleared and bit 1 set. The read's load is the one that
# stands, so the two later loads of prdata in the same cycle (an answer from
# the core, a reset timeout) are excluded as synthesis orders them; the
# state's one-hot bits are tested one by one, as synthesis tests them
# (bit 0 IDLE, bit 1 WAIT, bit 2 READY in its encoding).
set presetn_low  [gate INVx1_ASAP7_75t_L presetn_low A [port presetn]]
set apb_running  [gate AOI22x1_ASAP7_75t_L apb_running A1 $scan_mode A2 $presetn_low B1 $scan_mode_low B2 [register_qn {u_reset_apb.chain[1]}]]
set apb_idle     [gate INVx1_ASAP7_75t_L apb_idle A [register_qn {u_reg_cdc.apb_phase[0]}]]
set pready       [gate INVx1_ASAP7_75t_L pready A [register_qn u_reg_cdc.pready]]
set setup_phase  [gate NAND2x1_ASAP7_75t_L setup_phase A [port penable] B $pready]
set read_low     [gate INVx1_ASAP7_75t_L pwrite_low A [port pwrite]]
set paddr {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend paddr [port "paddr\[$bit\]"]
}
set paddr_any_3_0  [gate OR4x1_ASAP7_75t_L paddr_any_3_0 A [lindex $paddr 0] B [lindex $paddr 1] C [lindex $paddr 2] D [lindex $paddr 3]]
set paddr_any_7_4  [gate OR4x1_ASAP7_75t_L paddr_any_7_4 A [lindex $paddr 4] B [lindex $paddr 5] C [lindex $paddr 6] D [lindex $paddr 7]]
set paddr_any_11_8 [gate OR4x1_ASAP7_75t_L paddr_any_11_8 A [lindex $paddr 8] B [lindex $paddr 9] C [lindex $paddr 10] D [lindex $paddr 11]]
set paddr_zero     [gate NOR3x1_ASAP7_75t_L paddr_zero A $paddr_any_3_0 B $paddr_any_7_4 C $paddr_any_11_8]
set id_start       [gate AND4x1_ASAP7_75t_L id_start A $apb_running B $apb_idle C [port psel] D $setup_phase]
set id_address     [gate AND2x2_ASAP7_75t_L id_address A $paddr_zero B $read_low]
set answer         [gate NOR2x1_ASAP7_75t_L core_answer A [register_qn {u_reg_cdc.apb_phase[1]}] B [register_qn u_reg_cdc.u_acknowledge_sync.q]]
set ready_ack      [gate NOR2x1_ASAP7_75t_L ready_ack A [register_qn {u_reg_cdc.apb_phase[2]}] B [register_qn u_reg_cdc.u_acknowledge_sync.q]]
set wait_six       [gate NOR2x1_ASAP7_75t_L reset_wait_six A [register_qn {u_reg_cdc.reset_wait[2]}] B [register_qn {u_reg_cdc.reset_wait[1]}]]
set core_in_reset  [gate AO22x1_ASAP7_75t_L core_in_reset A1 $scan_mode A2 $rst_n_low B1 $scan_mode_low B2 [register_qn {u_core_reset_apb.g_settle.settle[1]}]]
set reset_timeout  [gate AND4x1_ASAP7_75t_L reset_timeout A $ready_ack B $wait_six C [register_qn {u_reg_cdc.reset_wait[0]}] D $core_in_reset]
set id_stands      [gate NOR2x1_ASAP7_75t_L id_stands A $answer B $reset_timeout]
set id_read_low    [gate NAND3x1_ASAP7_75t_L id_read_low A $id_start B $id_address C $id_stands]
set id_read        [gate INVx1_ASAP7_75t_L id_read A $id_read_low]

set old [edit_d {u_reg_cdc.prdata[0]}]
drive_d {u_reg_cdc.prdata[0]} [gate AND2x2_ASAP7_75t_L prdata_d_0 A $old B $id_read_low]
set old [edit_d {u_reg_cdc.prdata[1]}]
drive_d {u_reg_cdc.prdata[1]} [gate OR2x2_ASAP7_75t_L prdata_d_1 A $old B $id_read]

puts "ECO1: [llength $new_insts] new cells, [array size taps] 1.0 nets tapped"

# =============================================================================
# Placement
# =============================================================================

# Start positions: each new cell at the mean of its neighbours' pins, over a
# few passes. A 1.0 net counts by its driver alone, and a new flop is also
# pulled toward the centre of apb_regs' flops.
set unit_x 0
set unit_y 0
set unit_count 0
foreach inst [$block getInsts] {
  if {![string match $eco1_flop_unit* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $base_cells [$inst getName]]} {
    lassign [$inst getLocation] x y
    set unit_x [expr {$unit_x + $x}]
    set unit_y [expr {$unit_y + $y}]
    incr unit_count
  }
}
set unit_x [expr {$unit_x / $unit_count}]
set unit_y [expr {$unit_y / $unit_count}]
puts "ECO1: apb_regs' $unit_count flops centre on ([expr {$unit_x / 1000.0}], [expr {$unit_y / 1000.0}]) um"

set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
array set fixed {}
array set neighbours {}
foreach inst $new_insts {
  set name [$inst getName]
  set points {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[dict exists $base_nets [$net getName]]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![dict exists $new_names [[$driver getInst] getName]]} {
        lassign [$driver getAvgXY] found x y
        if {$found} { lappend points [list $x $y 1.0] }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend points [list $x $y 1.0] }
      }
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $new_names [$other_inst getName]]} {
        lappend others $other_inst
      } else {
        lassign [$other getAvgXY] found x y
        if {$found} { lappend points [list $x $y 1.0] }
      }
    }
  }
  if {$inst in $counter_flops} {
    lappend points [list $unit_x $unit_y $eco1_unit_weight]
  }
  set fixed($name) $points
  set neighbours($name) $others
  set position($name) [list $unit_x $unit_y]
}
for {set pass 0} {$pass < $eco1_place_passes} {incr pass} {
  foreach inst $new_insts {
    set name [$inst getName]
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    foreach point $fixed($name) {
      lassign $point x y w
      set sum_x [expr {$sum_x + $w * $x}]
      set sum_y [expr {$sum_y + $w * $y}]
      set weight [expr {$weight + $w}]
    }
    foreach other $neighbours($name) {
      lassign $position([$other getName]) x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set weight [expr {$weight + 1.0}]
    }
    if {$weight > 0} {
      set position($name) [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_insts {
  lassign $position([$inst getName]) x y
  set master [$inst getMaster]
  set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Only the new cells move in legalization
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $eco1_max_displace
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} continue
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict get $base_cells $name] ne $now} {
    error "ECO1: 1.0 cell $name changed in legalization"
  }
}
set spread 0.0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $unit_x) + abs($y - $unit_y)) / 1000.0}]
  set spread [expr {max($spread, $distance)}]
}
puts "ECO1: [llength $new_insts] new cells placed, the farthest [format %.1f $spread] um from apb_regs' centre"

# =============================================================================
# Clock
# =============================================================================

# Each new flop hangs on the leaf net of the nearest apb_regs flop of 1.0
set unit_flops {}
foreach inst [$block getInsts] {
  if {[string match $eco1_flop_unit* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]
      && [dict exists $base_cells [$inst getName]]} {
    lappend unit_flops $inst
  }
}
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}
set leaf_nets {}
foreach flop $counter_flops {
  set neighbour [nearest $flop $unit_flops]
  set leaf [[$neighbour findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  dict incr leaf_nets [$leaf getName]
}
puts "ECO1: new flops on leaf nets [join [lmap {net count} $leaf_nets {format {%s (%d)} $net $count}] {, }]"

# =============================================================================
# Scan
# =============================================================================

# Clock root of a flop, as scan_stitch.tcl finds it
set roots {
  u_clock_ctrl.u_core_or.u_or        core
  u_clock_ctrl.u_fast_scan_mux.u_mux fast
  u_clock_ctrl.u_slow_scan_mux.u_mux slow
}
array set known_roots {}
proc clock_root {net} {
  set name [$net getName]
  if {[info exists ::known_roots($name)]} {
    return $::known_roots($name)
  }
  foreach bterm [$net getBTerms] {
    return [set ::known_roots($name) [dict get {clk_adc adc pclk apb clk_fast fast scan_clk core} [$bterm getName]]]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "ECO1: clock net $name has no driver" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $::roots [$inst getName]]} {
    set root [dict get $::roots [$inst getName]]
  } elseif {[string match ICG* $master]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
  } elseif {[regexp {^(BUF|INV|HB)} $master]} {
    set root [clock_root [[$inst findITerm A] getNet]]
  } else {
    error "ECO1: clock net $name is driven by $master"
  }
  return [set ::known_roots($name) $root]
}

# The next element of a chain from a net: the scan input that the net
# reaches, through buffers only
proc scan_next {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[is_lockup_latch $inst] && $pin eq "D"} {
        lappend found $iterm
      } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A" && [$iterm isInputSignal]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  if {[llength $found] != 1} {
    error "ECO1: net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# Links between two core flops of one chain, and the one nearest the new flops
set new_x 0
set new_y 0
foreach flop $counter_flops {
  lassign [$flop getLocation] x y
  set new_x [expr {$new_x + $x / double([llength $counter_flops])}]
  set new_y [expr {$new_y + $y / double([llength $counter_flops])}]
}
set best_link {}
set best_distance 1e18
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  while {1} {
    set next [scan_next $net]
    set inst [$next getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      if {[string match scan_out_gate_* [$inst getName]]} break
      set previous ""
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$previous ne "" && [clock_root [[$previous findITerm CLK] getNet]] eq "core"
        && [clock_root [[$inst findITerm CLK] getNet]] eq "core"} {
      lassign [$previous getLocation] ax ay
      lassign [$inst getLocation] bx by
      set distance [expr {abs(($ax + $bx) / 2.0 - $new_x) + abs(($ay + $by) / 2.0 - $new_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_link [list $chain $previous $inst $next]
      }
    }
    set previous $inst
    set net [[$inst findITerm QN] getNet]
  }
}
if {![llength $best_link]} {
  error "ECO1: no chain has two neighbouring core flops"
}
lassign $best_link chain from to to_pin
puts "ECO1: chain $chain takes the new flops between [$from getName] and [$to getName], [format %.1f [expr {$best_distance / 1000.0}]] um from their centre"

# The new flops in order of location, from the one nearest the link's start
set order {}
set left $counter_flops
set here $from
while {[llength $left]} {
  set next [nearest $here $left]
  lappend order $next
  set index [lsearch -exact $left $next]
  set left [lreplace $left $index $index]
  set here $next
}
set link_net [$to_pin getNet]
$to_pin disconnect
set scan_enable [tap [[$from findITerm SE] getNet]]
set net $link_net
foreach flop $order {
  [$flop findITerm SI] connect $net
  [$flop findITerm SE] connect $scan_enable
  set net [[$flop findITerm QN] getNet]
}
$to_pin connect $net

# The scan enable's buffer, made after legalization, stands at the mean of
# its pins and is legalized alone
set late {}
foreach inst $new_insts {
  if {[$inst isPlaced]} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} continue
      lassign [$other getAvgXY] found x y
      if {!$found} continue
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
  $inst setPlacementStatus PLACED
  lappend late $inst
}
if {[llength $late]} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $late} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $eco1_max_displace
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "ECO1: [llength $late] cells placed after the stitch"
}

# The chain's new length for the project's floorplan and scan check
set fh [open $::env(ECO1_BASE_BUILD)/scan_chains.json]
set text [read $fh]
close $fh
set chains [dict get [json::json2dict $text] chains]
set lines {}
foreach entry $chains {
  if {[dict get $entry chain] == $chain} {
    dict set entry flops [expr {[dict get $entry flops] + [llength $order]}]
    dict set entry inversions [expr {[dict get $entry inversions] + [llength $order]}]
  }
  lappend lines [format {{"chain": %d, "flops": %d, "lockups": %d, "inversions": %d, "domains": [%s], "last": "%s"}} \
    [dict get $entry chain] [dict get $entry flops] [dict get $entry lockups] [dict get $entry inversions] \
    [join [lmap d [dict get $entry domains] {format {"%s"} $d}] ", "] [dict get $entry last]]
}
set fh [open $build/scan_chains.json w]
puts $fh "\{\"chains\": \[\n  [join $lines ",\n  "]\n\]\}"
close $fh

# =============================================================================
# Route
# =============================================================================

global_connect

if {$no_route} {
  write_db $build/$output
  exit
}

# Every net with a pin on a new cell is routed again
set rerouted {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO1: [dict size $rerouted] nets routed again"

global_route -end_incremental
global_connect
write_db $build/$output
exit
}

# =============================================================================
# Repair of the new logic
# =============================================================================

set ::clock_tree_built 1
foreach file $mode_sdc($mode) {
  read_sdc $file
}
# Before the detailed route the wires are estimated from placement: the
# guides read back from a routed database miss pins of untouched nets
if {$step eq "estimate"} {
  estimate_parasitics -placement
} else {
  set spef $build/[regsub {\.odb$} $output .spef]
  foreach loaded $corners {
    read_spef -corner $loaded $spef
  }
}

with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold  {report_worst_slack -min -digits 1}
puts "ECO1 round: $step $mode $corner [join $repair +], before repair: [string trim $setup] | [string trim $hold]"

report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

set misses 0
if {"setup" in $repair && [worst_slack -max] < 0} {
  incr misses
}
if {"hold" in $repair && [worst_slack -min] < 0} {
  incr misses
}
if {$mode ne "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
}
puts "ECO1 round: $slew_misses pins over the slew limit, $cap_misses over the capacitance limit"
if {"design" in $repair && ($slew_misses || $cap_misses)} {
  incr misses
}
if {!$misses} {
  puts "SUMMARY eco1 $step $mode $corner | no miss to repair | [string trim $setup] | [string trim $hold]"
  file copy -force $input $build/$output
  exit
}

# Release 1.0's nets are dont_touch, so that repair buffers only the new
# nets and sizes only their drivers, which are new cells. A dont_touch cell
# would also stop a hold buffer ahead of a 1.0 register's pin (RSZ-3009), so
# the 1.0 cells are checked after repair instead: none may change.
set base_names {}
foreach name [read_list $build/base_cells.txt] {
  dict set base_names $name 1
}
set base_net_names {}
foreach name [read_list $build/base_nets.txt] {
  dict set base_net_names $name 1
}
foreach net [$block getNets] {
  if {[dict exists $base_net_names [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_min_layer-$max_routing_layer
global_route -start_incremental

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
unset_dont_use [get_lib_cells HB*_ASAP7*]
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

# Only new and changed cells move in legalization, and no 1.0 cell may change
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    if {[dict exists $base_names $name]} {
      error "ECO1: repair changed 1.0 cell $name"
    }
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $eco1_max_displace
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $base_names [$inst getName]]} {
    set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict get $before [$inst getName]] ne $now} {
      error "ECO1: legalization moved 1.0 cell [$inst getName]"
    }
  }
}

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
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO1: [llength $changed] new or changed cells, [dict size $rerouted] nets routed again"
reroute_listed

global_route -end_incremental
if {$step ne "estimate"} {
  detailed_route -droute_end_iter $route_end_iteration -verbose 1 \
    -output_drc $build/reports/eco1_drc_[file rootname $output].rpt
}
global_connect

# The flags stay out of the database that later stages and sign-off read
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_db $build/$output

estimate_parasitics -placement
with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold  {report_worst_slack -min -digits 1}
puts "SUMMARY eco1 $step $mode $corner | repaired | [string trim $setup] | [string trim $hold] (estimated on changed nets)"
