# -----------------------------------------------------------------------------
# eco_pins.tcl : port pins onto their routing tracks, and scan_clk's port
# buffer
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
set build $::env(BUILD)
set input  10_eco.odb
set output 10_eco_pins.odb

# The floorplan places clk_fast, rst_n and scan_clk by coordinate, 12 nm off
# the track grid of their layers (DRT-0421, DRT-0422). A full detailed route
# reaches such a pin through a via up to the next layer, but the ECO's route
# computes pin access afresh and can drop that wire: r15 and r16 lost the
# scan_clk port's connection there with no router marker. Each such pin moves
# onto the nearest track of its layer and its net is routed again.
#
# scan_clk drives the two scan muxes and the scan leg of the core clock's OR
# straight from its pin, which sign-off's electrical check reads as a port
# without a buffer (runs r15 and r16). The tree stage buffers clk_fast only
# (flow/cts.tcl gives the trial that held scan_clk back, judged then against
# 350 ps); shift's clk_core leaves reach scan_clk through the core clock's
# OR, so their target is 420 ps, as for every clk_core leaf (Icefall-SYNC
# architecture, clocks and modes), and this stage gives the port a buffer.
# In shift it delays every leaf alike, and the port budgets count from the
# leaves' mean arrival, so only the insertion delay grows.

# =============================================================================
# Sessions
# =============================================================================

# A session that stops at DRT-1231 (a pin without access point on a routed
# net) runs again with that net routed again too, as in the ECO stage
if {![info exists ::env(PIN_SESSION)]} {
  set reroute_file $build/logs/10_eco_pins_reroute.txt
  set access_pins {}
  for {set attempt 1} {$attempt <= $eco_access_retries} {incr attempt} {
    set fh [open $reroute_file w]
    puts $fh [join $access_pins \n]
    close $fh
    set ::env(REROUTE_FILE) $reroute_file
    set ::env(PIN_SESSION) $attempt
    set log $build/logs/10_eco_pins_$attempt.log
    if {![catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $log flow/eco_pins.tcl \
                   >@ stdout 2>@ stderr}]} {
      exit
    }
    set fh [open $log]
    set text [read $fh]
    close $fh
    set new [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $new]} {
      error "ECO pins: session $attempt failed for another reason than DRT-1231 ($log)"
    }
    foreach {line pin} $new {
      lappend access_pins $pin
    }
    puts "ECO pins: session $attempt stopped at DRT-1231 on [join [lmap {line pin} $new {set pin}]]"
  }
  error "ECO pins: DRT-1231 after $eco_access_retries sessions (pins: $access_pins)"
}

read_db $build/$input
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_min_layer-$max_routing_layer
global_route -start_incremental

# =============================================================================
# Pins off their tracks
# =============================================================================

proc nearest_track {grid coordinate} {
  set best [lindex $grid 0]
  foreach track $grid {
    if {abs($track - $coordinate) < abs($best - $coordinate)} {
      set best $track
    }
  }
  return $best
}

set moves {}
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$layer getDirection] eq "VERTICAL"} {
        set x_new [nearest_track [$grid getGridX] $x]
        set y_new $y
      } else {
        set x_new $x
        set y_new [nearest_track [$grid getGridY] $y]
      }
      if {$x_new == $x && $y_new == $y} continue
      lappend moves [list [$bterm getName] [$layer getName] \
        [expr {$x_new / double($dbu)}] [expr {$y_new / double($dbu)}] \
        [expr {([$box xMax] - [$box xMin]) / double($dbu)}] [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
    }
  }
}

# Moved once every box is read, since place_pin builds the pin anew
set moved {}
foreach move $moves {
  lassign $move name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend moved $name
  puts "ECO pins: $name on $layer moves to ($x, $y) um"
}

# =============================================================================
# scan_clk port buffer
# =============================================================================

set port scan_clk
set port_buffer BUFx4f_ASAP7_75t_SL
set port_net [[$block findBTerm $port] getNet]
set loads [lmap iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
if {![llength $loads]} {
  error "ECO pins: port $port drives no cell input"
}
if {[$block findInst ${port}_port_buf] ne "NULL"} {
  error "ECO pins: ${port}_port_buf is already in the database"
}
set inst [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${port}_port_buf]
set buffered [odb::dbNet_create $block ${port}_buffered]
$buffered setSigType [$port_net getSigType]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $buffered
}
[$inst findITerm A] connect $port_net
[$inst findITerm Y] connect $buffered

# Started at the pin's column on the core's first row and legalized alone:
# every other cell is held where it stands
set core [$block getCoreArea]
set pin_box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
$inst setLocation [expr {max([$core xMin], [$pin_box xMin])}] [$core yMin]
$inst setPlacementStatus PLACED
set held {}
foreach other [$block getInsts] {
  if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
    $other setPlacementStatus LOCKED
    lappend held $other
  }
}
detailed_placement
foreach other $held {
  $other setPlacementStatus PLACED
}
lassign [$inst getLocation] x y
puts "ECO pins: $port_buffer [$inst getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um takes the [llength $loads] loads of $port"
if {$port ni $moved} {
  lappend moved $port
}

# =============================================================================
# Route
# =============================================================================

set rerouted {}
foreach name $moved {
  set net [[$block findBTerm $name] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}

# Nets of pins that an earlier session found without access
if {[file exists $::env(REROUTE_FILE)]} {
  set fh [open $::env(REROUTE_FILE)]
  set access_pins [split [string trim [read $fh]] \n]
  close $fh
  foreach pin $access_pins {
    if {$pin eq ""} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO pins: pin $pin of the reroute list is not in the database"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
  }
}
# The buffer's output net has no wire yet
lappend rerouted [$buffered getName]
puts "ECO pins: [llength $moves] pins moved, nets routed again: $rerouted"

if {![llength $rerouted]} {
  file copy -force $build/$input $build/$output
  exit
}
global_route -end_incremental
detailed_route -droute_end_iter $route_end_iteration -verbose 1 \
  -output_drc $build/reports/10_eco_pins_drc.rpt
global_connect
write_db $build/$output
