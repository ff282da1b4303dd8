# -----------------------------------------------------------------------------
# timing_model.tcl : Liberty model of one mode at one corner
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

set handoff $build/handoff
set top     $::env(TOP)
set mode    $::env(MODE)
set corner  [lindex $corners 0]
set tag     [string tolower $corner_tag($corner)]
set library ${top}_${mode}_$tag

read_db $build/final.odb

# =============================================================================
# Constraints
# =============================================================================

# The model counts an input's driving cell into every arc from it, clock
# pins too, where the chip's own driver will stand, so the mode's SDC is
# read with set_driving_cell left out. Output loads are left out too: the
# delays are fixed below before the writer runs, and the writer adds each
# output's load through its tables.
#
# The writer sets the SDC's derates aside and times without them. They are
# recorded here instead, and put into the delays themselves (below), so that
# the model carries the block's derates. Only the forms that the project's
# constraints use are read: a factor on every cell and net delay, and a
# cell-delay factor on library cells; any other form stops the run.
set derates {}
proc record_derate {args} {
  set side ""
  set types {}
  set objects {}
  set value ""
  foreach word $args {
    switch -- $word {
      -early - -late { set side [string range $word 1 end] }
      -cell_delay - -net_delay { lappend types [string range $word 1 end] }
      -cell_check - -clock - -data - -rise - -fall {
        error "model: set_timing_derate $word is not carried into the model: $args"
      }
      default {
        if {$value eq ""} {
          set value $word
        } else {
          set objects $word
        }
      }
    }
  }
  if {$side eq "" || ![string is double -strict $value]} {
    error "model: unreadable set_timing_derate $args"
  }
  if {![llength $types]} {
    set types {cell_delay net_delay}
  }
  set names {}
  foreach object $objects {
    if {[catch {get_name $object} name] || [catch {$object liberty_library}]} {
      error "model: set_timing_derate on an object that is not a library cell: $args"
    }
    lappend names $name
  }
  if {[llength $objects] && $types ne "cell_delay"} {
    error "model: set_timing_derate on library cells other than -cell_delay: $args"
  }
  lappend ::derates [list $side $types $value [lsort -unique $names]]
}
rename set_driving_cell sdc_set_driving_cell
rename set_load sdc_set_load
rename set_timing_derate sdc_set_timing_derate
proc set_driving_cell {args} {}
proc set_load {args} {}
proc set_timing_derate {args} { record_derate {*}$args }
foreach file $mode_sdc($mode) {
  read_sdc $file
}
foreach command {set_driving_cell set_load set_timing_derate} {
  rename $command {}
  rename sdc_$command $command
}

# Each input is timed at the slew that its driving cell gives it in the
# project's session of this mode and corner (port_timing.tcl), since the
# first cells' delays follow that slew and the model's arcs hold one value
# each. The chip's driver then adds its own delay at the model pin.
set slews_file $build/reports/handoff/input_slews_${mode}_$tag.txt
if {![file exists $slews_file]} {
  error "model: no input slews in $slews_file"
}
set file [open $slews_file]
set slew_ports 0
foreach line [split [read $file] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 5} {
    error "model: unreadable line in $slews_file: $line"
  }
  lassign $line port late_rise late_fall early_rise early_fall
  set object [get_ports $port]
  set_input_transition -rise -max $late_rise $object
  set_input_transition -fall -max $late_fall $object
  set_input_transition -rise -min $early_rise $object
  set_input_transition -fall -min $early_fall $object
  incr slew_ports
}
close $file
if {$slew_ports != [llength [all_inputs]]} {
  error "model: $slews_file gives slews for $slew_ports of [llength [all_inputs]] inputs"
}

# A model's arcs refer to its own pins, so the clocks made inside the block
# (the divided clock, clk_core after the mux, and sym_clk on its output) are
# removed. Their registers are then timed from the port clock that reaches
# them through the tree. This session leaves clock_tree_built unset, so that
# the port budgets carry no reference pin: the timer crashes once a clock
# under such an input delay is deleted.
set port_clocks  {}
set inner_clocks {}
foreach clock [all_clocks] {
  set on_inputs 1
  foreach source [get_property $clock sources] {
    if {![$source is_top_level_port] || [sta::pin_direction $source] ne "input"} {
      set on_inputs 0
    }
  }
  if {$on_inputs} {
    lappend port_clocks [get_name $clock]
  } else {
    lappend inner_clocks $clock
  }
}
set removed [lmap clock $inner_clocks {get_name $clock}]
if {[llength $inner_clocks]} {
  delete_generated_clock $inner_clocks
}
puts "model: $mode $tag, clocks [lsort $port_clocks], removed [lsort $removed]"

set_propagated_clock [all_clocks]
read_spef $handoff/${top}_$tag.spef

# =============================================================================
# Derates into the delays
# =============================================================================

# Every cell and net delay is written as SDF, scaled by the recorded
# derates (flow/handoff/derate_sdf.py: early factors on minimum values, late
# on maximum ones, a library cell's own factor over the design's) and read
# back, so that the writer's arcs hold derated delays. The script writes
# each pin pair as one unconditional delay, the earliest and latest of its
# conditional arcs, since the timer matches no COND entry when it reads them
# back, and leaves the timing checks out, so that the timer computes them
# from the library as flat timing does (its header says why).
array set factor {cell_delay,early 1.0 cell_delay,late 1.0 net_delay,early 1.0 net_delay,late 1.0}
set own_factors {}
foreach derate $derates {
  lassign $derate side types value names
  if {[llength $names]} {
    foreach name $names {
      dict set own_factors $name $side $value
    }
  } else {
    foreach type $types {
      set factor($type,$side) $value
    }
  }
}
set own_arguments {}
dict for {name sides} $own_factors {
  foreach side {early late} {
    if {![dict exists $sides $side]} {
      dict set sides $side $factor(cell_delay,$side)
    }
  }
  lappend own_arguments --cell-type $name [dict get $sides early] [dict get $sides late]
}
puts "model: derates cell $factor(cell_delay,early)/$factor(cell_delay,late),\
  net $factor(net_delay,early)/$factor(net_delay,late), own [dict keys $own_factors]"
set sdf_plain $handoff/$library.plain.sdf
set sdf_derated $handoff/$library.derated.sdf
write_sdf -digits 6 -no_timestamp -no_version $sdf_plain
puts [exec python3 flow/handoff/derate_sdf.py $sdf_plain $sdf_derated \
  --cell $factor(cell_delay,early) $factor(cell_delay,late) \
  --net $factor(net_delay,early) $factor(net_delay,late) {*}$own_arguments]
read_sdf $sdf_derated
file delete $sdf_plain $sdf_derated

# =============================================================================
# Model
# =============================================================================

set raw $handoff/$library.raw.lib
write_timing_model -library_name $library -cell_name $top $raw

# The clock edges and transitions that reach each output, and the latest
# and earliest arrival of each after its clock edge, searched after the
# model so that the writer starts from an untimed design. An arc names the
# clock's port, so each port clock is known by its port.
sta::find_timing
set clock_port {}
foreach name $port_clocks {
  set sources [get_property [get_clocks $name] sources]
  if {[llength $sources] != 1} {
    error "model: clock $name has [llength $sources] sources"
  }
  set port [get_full_name [lindex $sources 0]]
  if {$port in [dict values $clock_port]} {
    error "model: port $port carries more than one clock"
  }
  dict set clock_port $name $port
}
set reached {}
set extreme {}
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[sta::pin_direction $pin] ne "output"} continue
  set name [get_full_name $pin]
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock edge]} continue
          set edge [expr {$edge eq "^" ? "rise" : "fall"}]
          if {$side eq "max"} {
            dict lappend reached $name [list $clock $edge $transition]
          }
          if {![dict exists $clock_port $clock]} {
            error "model: $name is reached from clock $clock, which is on no port"
          }
          set edge_time [lindex [[sta::find_clock $clock] waveform] [expr {$edge eq "rise" ? 0 : 1}]]
          set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui $edge_time]}]
          set key [list $name [dict get $clock_port $clock] $edge $transition $side]
          if {![dict exists $extreme $key]
              || ($side eq "max" ? $time > [dict get $extreme $key] : $time < [dict get $extreme $key])} {
            dict set extreme $key $time
          }
        }
        $paths finish
      }
    }
  }
}
$pins finish

set file [open $raw]
set text [read $file]
close $file
file delete $raw

# The writer leaves the area without its semicolon
if {![regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text]} {
  error "model: no area in $raw"
}

# An output arc from a clock edge holds a table for each transition, and the
# writer fills one that no path gives at that edge. sym_clk rises only after
# the port clock's rising edge and falls only after its falling edge, yet on
# r17's database (acquire, SS) its rising_edge arc also gave a fall at 432 ps
# and its falling_edge arc a rise at -496.6 ps, which a chip reads as the
# source latency of its own sym_clk. Such tables are dropped.
set dropped 0
dict for {name seen} $reached {
  set start [string first "\n    pin(\"$name\") \{" $text]
  if {$start < 0} continue
  set end [string first "\n    \}" $text [expr {$start + 1}]]
  set group [string range $text $start $end]
  foreach arc [regexp -all -inline {\n      timing\(\) \{.*?\n      \}} $group] {
    if {![regexp {related_pin : "(\w+)";\s*timing_type : (rising|falling)_edge;} $arc -> clock edge]} continue
    set edge [string map {rising rise falling fall} $edge]
    set kept $arc
    foreach transition {rise fall} {
      if {[list $clock $edge $transition] in $seen} continue
      foreach table [list cell_$transition ${transition}_transition] {
        incr dropped [regsub "\n        $table\\(\\w+?\\) \\{.*?\n        \\}" $kept "" kept]
      }
    }
    set group [string map [list $arc $kept] $group]
  }
  set text [string replace $text $start $end $group]
}
puts "model: $dropped output tables without a path dropped"

# Earliest paths. The writer gives an output arc from a clock edge the
# latest path alone, so that a chip would time hold at that output from the
# block's slowest path. Each such arc gets a second timing group for the
# earliest path, whose delay tables are the latest ones shifted by the
# earliest arrival minus the latest, both found above in this session. A
# timer takes the larger of two parallel arcs for setup and the smaller for
# hold; min_delay_flag marks the twin for timers that read it. OpenSTA keeps
# one of two timing groups with the same pins, type and conditions, so the
# twin also has an sdf_cond of its own, which without a when conditions
# nothing. The latest table at the pin's own capacitance (the load that the
# writer timed) must first give the latest arrival found here, within
# 0.5 ps, or the run stops.

# A table's value at one load, linear between and beyond its points
proc table_at {group table load} {
  if {![regexp "\n        $table\\(\\w+?\\) \\{(.*?)\n        \\}" $group -> body]} {
    return ""
  }
  if {![regexp {values\("([^"]*)"\)} $body -> values]} {
    error "model: table $table without values"
  }
  set values [split [string map {" " ""} $values] ,]
  if {![regexp {index_1\("([^"]*)"\)} $body -> index]} {
    if {[llength $values] != 1} {
      error "model: table $table without an index"
    }
    return [lindex $values 0]
  }
  set index [split [string map {" " ""} $index] ,]
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "model: table $table has [llength $index] points and [llength $values] values"
  }
  set last [expr {[llength $index] - 2}]
  for {set at 0} {$at < $last && $load > [lindex $index [expr {$at + 1}]]} {incr at} {}
  set x0 [lindex $index $at]
  set x1 [lindex $index [expr {$at + 1}]]
  set y0 [lindex $values $at]
  set y1 [lindex $values [expr {$at + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc shift_table {group table offset} {
  set pattern "(\n        $table\\(\\w+?\\) \\u007b.*?values\\(\")(\[^\"\]*)(\"\\))"
  if {![regexp $pattern $group -> head values tail]} {
    error "model: no table $table to shift"
  }
  set shifted [lmap value [split [string map {" " ""} $values] ,] {format %.5f [expr {$value + $offset}]}]
  set start [string first $head$values$tail $group]
  return [string replace $group $start [expr {$start + [string length $head$values$tail] - 1}] \
    $head[join $shifted ,]$tail]
}

set early_arcs 0
set worst_check 0.0
dict for {name seen} $reached {
  set start [string first "\n    pin(\"$name\") \{" $text]
  if {$start < 0} {
    error "model: output $name is reached but has no pin in the model"
  }
  set end [string first "\n    \}" $text [expr {$start + 1}]]
  set group [string range $text $start $end]
  if {![regexp {\n      capacitance : ([0-9.eE+-]+);} $group -> own_load]} {
    error "model: output $name has no capacitance"
  }
  set arcs [regexp -all -inline {\n      timing\(\) \{.*?\n      \}} $group]
  foreach arc $arcs {
    if {![regexp {related_pin : "(\w+)";\s*timing_type : (rising|falling)_edge;} $arc -> port edge]} continue
    set edge [string map {rising rise falling fall} $edge]
    set early $arc
    set shifted 0
    foreach transition {rise fall} {
      set latest [table_at $arc cell_$transition $own_load]
      if {$latest eq ""} continue
      set key [list $name $port $edge $transition]
      if {![dict exists $extreme [concat $key max]] || ![dict exists $extreme [concat $key min]]} {
        error "model: $name has a $transition table from $port $edge but no path in this session"
      }
      set late_time [dict get $extreme [concat $key max]]
      set early_time [dict get $extreme [concat $key min]]
      set difference [expr {abs($latest - $late_time)}]
      if {$difference > $worst_check} {
        set worst_check $difference
      }
      if {$difference > 0.5} {
        error [format "model: %s %s from %s %s: the writer's table gives %.2f ps, this session %.2f ps" \
          $name $transition $port $edge $latest $late_time]
      }
      set early [shift_table $early cell_$transition [expr {$early_time - $late_time}]]
      incr shifted
    }
    if {!$shifted} continue
    set early [string map [list "\n      timing() \{" \
      "\n      timing() \{ /* earliest path */\n        min_delay_flag : true;\n        sdf_cond : \"earliest_path\";"] $early]
    set group [string map [list $arc "$arc$early"] $group]
    incr early_arcs
  }
  set text [string replace $text $start $end $group]
}
puts [format "model: %d output arcs given an earliest-path twin (writer against this session within %.3f ps)" \
  $early_arcs $worst_check]

# Supply pins as power pins, not as signal inputs
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "model: no nominal voltage in $raw"
}
set supplies {}
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type eq "POWER"} {
    dict set supplies [$net getName] [list primary_power $voltage]
  } elseif {$type eq "GROUND"} {
    dict set supplies [$net getName] [list primary_ground 0]
  }
}
set maps ""
dict for {name supply} $supplies {
  lassign $supply type level
  set pattern "\n    pin\\(\"$name\"\\) \\{\n\[^\}\]*\\}"
  set pg_pin "\n    pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : \"$name\";\n    }"
  if {![regsub $pattern $text $pg_pin text]} {
    error "model: no pin $name in $raw"
  }
  append maps "  voltage_map ($name, $level);\n"
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text

set file [open $handoff/$library.lib w]
puts $file "/*"
puts $file " * $library.lib : timing model of the $top block, $mode mode, $corner_tag($corner) corner"
puts $file " * Generated by flow/handoff/timing_model.tcl (make handoff) from final.odb,"
puts $file " * ${top}_$tag.spef and the $mode constraints. Arcs count from the clock"
puts $file " * ports: [lsort $port_clocks]."
puts $file " */"
puts -nonewline $file $text
close $file
