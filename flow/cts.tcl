# -----------------------------------------------------------------------------
# cts.tcl : clock trees and legal placement; repair.tcl repairs timing after it
# -----------------------------------------------------------------------------

source flow/settings.tcl

# The tree is built with both corners loaded; repair then reads one at a time
set ::env(CORNER) ""
source flow/load.tcl

read_db $build/6_placed.odb
set_wire_models

# The core leaves are shared by both rates, so the tree is built in acquire
foreach file $mode_sdc(acquire) {
  read_sdc $file
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The platform's clock wire of 51 ohm/um is far above an upper layer's.
# Estimated on M6 and M7, the trunk's layers; the leaf nets are short.
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

set block [ord::get_db_block]

# =============================================================================
# Clock cells
# =============================================================================

set clock_buffers  {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set root_buffer    BUFx16f_ASAP7_75t_SL
set macro_masters  {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# =============================================================================
# SRAM and forwarded clock pins off the tree
# =============================================================================

# The tree builder would give the macros and the forwarded clock's buffer a
# tree of their own, clocked well ahead of the registers. They are taken off
# and hung on a leaf net of the register tree later.
set hung_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  lappend hung_clocks [$inst findITerm clk]
}
foreach iterm [[[$block findBTerm sym_clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set forward_buffer [$iterm getInst]
  }
}
foreach iterm [$forward_buffer getITerms] {
  if {[$iterm isInputSignal]} {
    lappend hung_clocks $iterm
  }
}
set hung_roots {}
foreach iterm $hung_clocks {
  lappend hung_roots [[$iterm getNet] getName]
  $iterm disconnect
}

# =============================================================================
# Clock control at the southwest corner
# =============================================================================

set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row  [expr {round($row_height * $dbu)}]

# =============================================================================
# Clock port buffers
# =============================================================================

# clk_fast and scan_clk drive the scan muxes and the divider and fast gates
# straight from their pins; sign-off's electrical check wants a buffer or
# pad at each port that switches (r11: both unbuffered). clk_fast gets a
# buffer of the trunk's kind, which takes all the port's loads and stands
# first in the clock control's rows, at the corner beside the pin. In a
# tree trial on r13's placed database (placement estimate, SS) it took the
# latest clk_core leaf from 352.0 to 359.9 ps in acquire and from 376.0 to
# 382.3 in track, against 420. scan_clk gets a smaller buffer beside its own
# pin on the south edge. Shift's clk_core leaves reach scan_clk through the
# core clock's OR, so their target is 420 ps, as for every clk_core leaf
# (Icefall-SYNC architecture, clocks and modes); r17, which added this
# buffer after the route, read 366.2 ps in shift at SS. In shift the buffer
# delays every leaf alike, and the port budgets count from the leaves' mean
# arrival, so only the insertion delay grows.
# The other clock ports already drive only a root buffer of their trees.
set port_buffer_masters {clk_fast BUFx16f_ASAP7_75t_SL scan_clk BUFx4f_ASAP7_75t_SL}
set port_buffers {}
set pin_buffers {}
dict for {port master} $port_buffer_masters {
  set port_net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {![llength $loads]} {
    error "Clock port $port drives no cell input"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_port_buf]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  $buffered setSigType [expr {$port eq "clk_fast" ? "CLOCK" : [$port_net getSigType]}]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$inst findITerm A] connect $port_net
  [$inst findITerm Y] connect $buffered
  if {$port eq "clk_fast"} {
    lappend port_buffers $inst
  } else {
    lappend pin_buffers [list $inst $port]
  }
  puts "Clock port $port: buffer [$inst getName] ($master) takes its [llength $loads] loads"
}

# scan_clk's buffer starts at its pin's column on the core's first row and is
# legalized with the trunk
foreach item $pin_buffers {
  lassign $item inst port
  set pin_box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  $inst setLocation [expr {max([[$block getCoreArea] xMin], [$pin_box xMin])}] [[$block getCoreArea] yMin]
  $inst setPlacementStatus PLACED
}

# Packed in rows beside the clk_fast pin and legalized with the trunk
set control_row_width 8.64
set control $port_buffers
foreach inst [$block getInsts] {
  if {[string match u_clock_ctrl.* [$inst getName]]} {
    lappend control $inst
  }
}
set x [$core xMin]
set y [$core yMin]
set row_end [expr {$x + round($control_row_width * $dbu)}]
foreach inst $control {
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $row_end} {
    set x [$core xMin]
    incr y $row
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr x $width
}

# =============================================================================
# Trunk
# =============================================================================

# From the OR at the corner to the core's center in steps of at most
# trunk_step um, then an H-tree whose last level gives the taps
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step   100
set trunk_levels 2

# A buffer and its output net take distinct names, since a netlist cannot
# hold a cell and a wire of one name
proc add_trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] ${name}_buf]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Every load of the core clock comes off its source net
set core_source [sta::sta_to_db_pin [lindex [get_property [get_clocks clk_core] sources] 0]]
set core_net [$core_source getNet]
set core_loads {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend core_loads $iterm
  }
}
foreach iterm $core_loads {
  $iterm disconnect
}

# Straight to the core's center
lassign [$core_source getAvgXY] found ox oy
set cx [expr {([$core xMin] + [$core xMax]) / 2.0}]
set cy [expr {([$core yMin] + [$core yMax]) / 2.0}]
set steps [expr {int(ceil((abs($cx - $ox) + abs($cy - $oy)) / ($trunk_step * $dbu)))}]
set net $core_net
set count 0
for {set step 0} {$step < $steps} {incr step} {
  set x [expr {$ox + ($cx - $ox) * $step / $steps}]
  set y [expr {$oy + ($cy - $oy) * $step / $steps}]
  set net [add_trunk_buffer clk_core_trunk_[incr count] $x $y $net]
}

# H-tree: a node's buffer drives the four corners of its H, and the last
# level's corners are the taps
set nodes [list [list $cx $cy $net]]
set dx [expr {([$core xMax] - [$core xMin]) / 4.0}]
set dy [expr {([$core yMax] - [$core yMin]) / 4.0}]
for {set level 1} {$level <= $trunk_levels} {incr level} {
  set children {}
  foreach node $nodes {
    lassign $node x y input
    set net [add_trunk_buffer clk_core_trunk_[incr count] $x $y $input]
    foreach sx {-1 1} {
      foreach sy {-1 1} {
        lappend children [list [expr {$x + $sx * $dx}] [expr {$y + $sy * $dy}] $net]
      }
    }
  }
  set nodes $children
  set dx [expr {$dx / 2}]
  set dy [expr {$dy / 2}]
}
set taps $nodes
puts "Trunk: $count buffers, [llength $taps] taps"

# =============================================================================
# Unit clock gates at the taps
# =============================================================================

proc nearest_tap {iterm taps} {
  lassign [$iterm getAvgXY] found x y
  set best 1e12
  set index 0
  foreach tap $taps {
    lassign $tap tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  return $nearest
}

# Few leaves make a shallow tree that runs early, so a tap's leaves of one
# gate, when fewer than min_leaves, join the nearest tap that has more
set min_leaves 64
proc merge_small {groups taps min_leaves} {
  set large {}
  dict for {tap loads} $groups {
    if {[llength $loads] >= $min_leaves} {
      dict set large $tap $loads
    }
  }
  if {![dict size $large]} {
    return $groups
  }
  dict for {tap loads} $groups {
    if {[dict exists $large $tap]} continue
    lassign [lindex $taps $tap] x y
    set best 1e12
    foreach other [dict keys $large] {
      lassign [lindex $taps $other] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $other
      }
    }
    dict lappend large $nearest {*}$loads
  }
  return $large
}

# Each gate is cloned at every tap that has leaves of it, with the enable
# and test enable shared, and each leaf goes to its nearest clone. The
# ungated leaves of a tap get a buffer. The nets that replace a net are
# kept for the clock pins hung later.
set tap_buffer BUFx4_ASAP7_75t_SL
set replaced {}
set clones {}
set ungated {}
foreach iterm $core_loads {
  set inst [$iterm getInst]
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL"} {
    dict lappend ungated [nearest_tap $iterm $taps] $iterm
    continue
  }
  set gate_net [$gclk getNet]
  set leaves {}
  foreach leaf [$gate_net getITerms] {
    if {[$leaf isInputSignal]} {
      dict lappend leaves [nearest_tap $leaf $taps] $leaf
    }
  }
  dict for {tap loads} [merge_small $leaves $taps $min_leaves] {
    lassign [lindex $taps $tap] x y tap_net
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_t$tap]
    $clone setLocation [expr {round($x)}] [expr {round($y)}]
    $clone setPlacementStatus PLACED
    set clone_net [odb::dbNet_create $block [$gate_net getName]_t$tap]
    $clone_net setSigType CLOCK
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$clone findITerm CLK] connect $tap_net
    [$clone findITerm GCLK] connect $clone_net
    foreach load $loads {
      $load disconnect
      $load connect $clone_net
    }
    lappend clones $clone
    dict lappend replaced [$gate_net getName] [$clone_net getName]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gate_net
}
# A tap buffer of a single leaf gets no tree level below it and runs a level
# early: in r18 the one ungated leaf of tap 7 arrived 22 ps ahead of every
# other clk_core leaf, which took the skew to 83.2 ps against 80. Taps with
# fewer than min_ungated ungated leaves hand them to the nearest tap that
# has more.
set min_ungated 8
set ungated [merge_small $ungated $taps $min_ungated]
dict for {tap loads} $ungated {
  lassign [lindex $taps $tap] x y tap_net
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] [$core_net getName]_t${tap}_buf]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block [$core_net getName]_t$tap]
  $net setSigType CLOCK
  [$inst findITerm A] connect $tap_net
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  dict lappend replaced [$core_net getName] [$net getName]
}
puts "Gate clones: [llength $clones] at [llength $taps] taps, [dict size $ungated] ungated tap buffers"

# Scan: every clone's test enable reaches scan_en through buffers alone
set unscanned 0
foreach clone $clones {
  set net [[$clone findITerm SE] getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [[lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0] is_buffer]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] < 0} {
    puts "Gate clone [$clone getName]: test enable on [$net getName], not scan_en"
    incr unscanned
  }
}
puts "Scan: [expr {[llength $clones] - $unscanned}] of [llength $clones] gate clones on scan_en"
if {$unscanned} {
  error "gate clones off scan_en"
}

detailed_placement
foreach inst [concat $control [lmap item $pin_buffers {lindex $item 0}]] {
  $inst setPlacementStatus FIRM
}

# =============================================================================
# Trees
# =============================================================================

# The tool builds the trees below the clones and tap buffers, and those of
# the other clocks, but neither the trunk nor anything ahead of the gates
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [[sta::sta_to_db_pin $pin] getName] 1
}
set leaf_net_names {}
foreach pin [dict keys $register_pins] {
  set net [[$block findITerm $pin] getNet]
  if {$net ne "NULL"} {
    dict set leaf_net_names [$net getName] 1
  }
}
clock_tree_synthesis -clk_nets [dict keys $leaf_net_names] -root_buf $root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -delay_buffer_derate 0 -repair_clock_nets

# =============================================================================
# Hung clock pins onto the register tree
# =============================================================================

# Leaf nets below a root net: nets that reach register clock pins, found by
# walking down through the tree's buffers and gates
proc leaf_nets {net register_pins} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set reaches_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      if {[dict exists $register_pins [$iterm getName]]} {
        set reaches_register 1
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$reaches_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return {0 0 0}
}

set sram_clock_buffer BUFx12f_ASAP7_75t_SL
foreach iterm $hung_clocks root_name $hung_roots {
  set roots [list $root_name]
  if {[dict exists $replaced $root_name]} {
    set roots [dict get $replaced $root_name]
  }
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e12
  set leaves {}
  foreach root $roots {
    lappend leaves {*}[leaf_nets [$block findNet $root] $register_pins]
  }
  foreach leaf $leaves {
    lassign [driver_location $leaf] found lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  # An SRAM's clock pin (25 fF) on a leaf net took that leaf's slew over the
  # kit's 60 ps at TT (r11: 62.7 ps at u_lane3.write_sum_im[22]/CLK, on the
  # leaf of u_lane3.u_sums.u_ram). It gets a leaf buffer of its own instead,
  # beside the pin, driven from the net above the nearest leaf buffer, so
  # that it stands at the leaves' level of the tree.
  set driver [$nearest getFirstOutput]
  if {[[[$iterm getInst] getMaster] isBlock] && $driver ne "NULL"
      && [string match clkbuf_* [[$driver getInst] getName]]} {
    set parent [[[$driver getInst] findITerm A] getNet]
    set name [regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] _]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $parent
    [$inst findITerm Y] connect $net
    $iterm connect $net
    puts "Clock pin [$iterm getName] on its own buffer [$inst getName], driven from [$parent getName] (the net above [$nearest getName], whose buffer stands [expr {$best / 1000.0}] um away)"
    continue
  }
  $iterm connect $nearest
  puts "Clock pin [$iterm getName] on [$nearest getName], [expr {$best / 1000.0}] um from its buffer"
}

# =============================================================================
# Lockup latches one level up
# =============================================================================

# They open on the falling edge, which reaches the leaves about 40 ps after
# the rising one at the slow corner, so each moves from its leaf net up its
# tree, through the tree's buffers, by up to lockup_lift_levels levels, where
# each new driver is near. r06 lifted scan_lockup_7_1 onto a net whose driver
# stood 122 um away, and its clock pin had 98.4 ps of slew at TT against the
# kit's 60: a latch stops where the next driver would stand farther than
# lockup_lift_um. One level left scan_lockup_7_0's falling edge at 355.8 ps
# in shift at SS (r10), the latest clk_core leaf, against 350.
# A net with more than lockup_lift_loads loads would slow the latch's clock
# pin: r25 lifted scan_lockup_7_0 onto clknet_2_2_0_clk_front_t5, 16 BUFx16f
# leaf buffers whose driver stood 40.2 um away, and its clock pin had 117.8 ps
# of slew at TT against 60, while scan_lockup_7_1 and scan_lockup_7_2, on
# nets of 5 loads 29 um from their drivers, met the limit. Such a latch takes
# a buffer of its own (lockup_buffer), beside it, driven from the net one
# level further up, so that the buffer stands in for the tree level it
# skips; its driver may stand up to lockup_buffer_um away, since only the
# buffer's input sees that wire. Left on its leaf net (r28's tree),
# scan_lockup_7_0's falling edge came 45 ps after the rising edge at the
# flops beside it, mostly in the core clock's OR gate, and took clk_core's
# skew at SS to 94.9 ps against 80; on a buffer of its own driven from the
# heavy net itself (r29's tree), it came as late, the buffer taking what the
# leaf buffer had.
set lockup_lift_um     50
set lockup_lift_levels 2
set lockup_lift_loads  8
set lockup_buffer      BUFx4_ASAP7_75t_SL
set lockup_buffer_um   100

# The net above a tree buffer's output net, with its driver's place, or ""
proc net_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    return ""
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  lassign [driver_location $parent] found px py
  if {!$found} {
    return ""
  }
  return [list $parent $px $py]
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set lifted {}
set kept {}
foreach inst [$block getInsts] {
  if {![is_lockup_latch $inst]} continue
  set name [$inst getName]
  set clock_pin [$inst findITerm CLK]
  lassign [$clock_pin getAvgXY] found lx ly
  set levels 0
  while {$levels < $lockup_lift_levels} {
    set above [net_above [$clock_pin getNet]]
    if {$above eq ""} {
      lappend kept "$name (a port or no tree buffer ahead)"
      break
    }
    lassign $above parent px py
    set distance [expr {(abs($px - $lx) + abs($py - $ly)) / 1000.0}]
    if {$distance > $lockup_lift_um} {
      lappend kept "$name ([format %.1f $distance] um)"
      break
    }
    set loads [input_loads $parent]
    if {$loads > $lockup_lift_loads} {
      # A buffer of its own, from the net above the heavy one
      set further [net_above $parent]
      if {$further eq ""} {
        lappend kept "$name ($loads loads, no tree buffer above)"
        break
      }
      lassign $further source sx sy
      set source_distance [expr {(abs($sx - $lx) + abs($sy - $ly)) / 1000.0}]
      if {$source_distance > $lockup_buffer_um} {
        lappend kept "$name ($loads loads; the net above them [format %.1f $source_distance] um)"
        break
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_buffer] clkbuf_$name]
      lassign [$inst getLocation] ix iy
      $buffer setLocation $ix $iy
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_$name]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      incr levels 2
      lappend kept "$name (on its own [$buffer getName] from [$source getName], [format %.1f $source_distance] um, past [$parent getName]: $loads loads)"
      break
    }
    $clock_pin disconnect
    $clock_pin connect $parent
    incr levels
  }
  lappend lifted "$name $levels"
}
puts "Lockup latches, levels lifted: [join $lifted {, }]; stopped or given a buffer of their own: [join $kept {, }]"

# =============================================================================
# SLVT clock path
# =============================================================================

# Cells from each clock's source to its leaves, through buffers and gates
proc clock_path_insts {register_pins} {
  set block [ord::get_db_block]
  set register_insts {}
  foreach pin [dict keys $register_pins] {
    dict set register_insts [[$block findITerm $pin] getInst] 1
  }
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL"} {
        lappend pending [$bterm getNet]
      } else {
        lappend pending [[$block findITerm $name] getNet]
      }
    }
  }
  set seen {}
  set insts {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      set inst [$iterm getInst]
      if {[dict exists $register_insts $inst]} continue
      dict set insts [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict values $insts]
}

set swapped 0
set clock_insts [clock_path_insts $register_pins]
foreach inst $clock_insts {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr swapped
  }
}
puts "Clock path: [llength $clock_insts] cells, $swapped swapped to SLVT"

# A netlist cannot hold a cell and a wire of one name
set cell_names {}
foreach inst [$block getInsts] {
  dict set cell_names [$inst getName] 1
}
set clashes 0
foreach net [$block getNets] {
  if {[dict exists $cell_names [$net getName]]} {
    puts "Name clash: cell and net [$net getName]"
    incr clashes
  }
}
if {$clashes} {
  error "$clashes cell and net names clash"
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/7_1_tree.odb
