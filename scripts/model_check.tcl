# -----------------------------------------------------------------------------
# model_check.tcl : block Liberty models against the flat netlist
# -----------------------------------------------------------------------------

set side      $::env(MODEL_SIDE)
set tolerance $::env(MODEL_TOLERANCE_PS)
if {$side ne "summary"} {
  set mode   $::env(MODE)
  set corner $::env(CORNER)
  set tag    [dict get {slow ss fast ff} $corner]
  set work   [file join $::env(MODEL_WORK) ${mode}_$tag]
}

# =============================================================================
# Shared
# =============================================================================

proc slack_text {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

# Late and early arrival in ps of a clock's rise at a pin, relative to its
# edge. side max gives the latest path, min the earliest.
proc clock_arrival {pin clock_name side {rise_fall rise}} {
  set clock [sta::find_clock $clock_name]
  set edge_time [lindex [$clock waveform] [expr {$rise_fall eq "rise" ? 0 : 1}]]
  set found ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator $rise_fall $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      # A tag reads: index, corner, transition and side, clock, clock edge
      lassign [$path tag] index corner transition path_clock clock_edge
      if {$path_clock ne $clock_name || $clock_edge ne "^"} continue
      set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui $edge_time]}]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $iterator finish
  }
  return $found
}

# Rows of the port table: kind, port, then setup and hold slack, or the
# late and early arrival of a forwarded clock at its own pin
proc port_rows {forwarded_clocks skipped} {
  sta::worst_slack_cmd max
  set rows {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $skipped $name]} {
      lappend rows [list [dict get $skipped $name] $name - -]
      continue
    }
    if {[dict exists $forwarded_clocks $name]} {
      set pin [sta::get_port_pin $port]
      set clock [dict get $forwarded_clocks $name]
      lappend rows [list forwarded $name \
        [slack_text [clock_arrival $pin $clock max]] [slack_text [clock_arrival $pin $clock min]]]
      continue
    }
    set kind [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    # A constant port, and an input that drives nothing, read as their
    # arrival against a required time of 0
    set pin [sta::get_port_pin $port]
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set fanout [$edges has_next]
    $edges finish
    if {[sta::pin_sim_logic_value $pin] in {0 1} || ($kind eq "input" && !$fanout)} {
      lappend rows [list $kind $name none none]
      continue
    }
    lappend rows [list $kind $name \
      [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
  }
  return [lsort -index 1 -dictionary $rows]
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# =============================================================================
# Flat session
# =============================================================================

# The final netlist with its SPEF and the mode's SDC, in openroad. It writes
# the port table and the constraints of the model's top.

# The constraints as the timer holds them are read back from write_sdc in a
# child interpreter, where each command of interest is recorded.
namespace eval flat_constraints {
  variable recorded {}

  proc record {command args} {
    variable recorded
    lappend recorded [list $command $args]
    return ""
  }

  proc load {file} {
    variable recorded
    set recorded {}
    set child [interp create]
    foreach kind {get_clocks get_ports get_pins get_cells get_lib_cells get_nets} {
      $child alias $kind ::flat_constraints::object [string range $kind 4 end-1]
    }
    foreach command {create_clock create_generated_clock set_clock_uncertainty set_input_delay set_output_delay
                     set_load set_driving_cell set_case_analysis set_timing_derate} {
      $child alias $command ::flat_constraints::record $command
    }
    $child eval {proc unknown {args} {}}
    set channel [open $file]
    $child eval [read $channel]
    close $channel
    interp delete $child
    return $recorded
  }

  proc object {kind args} {
    set names [lindex $args end]
    set objects {}
    foreach name $names {
      lappend objects [list $kind $name]
    }
    return $objects
  }
}

# Objects of an argument: a list of {kind name} pairs, possibly nested
proc objects_of {argument} {
  set found {}
  foreach item $argument {
    if {[llength $item] == 2 && [lindex $item 0] in {clock port pin cell lib_cell net}} {
      lappend found $item
    } elseif {[llength $item] > 1} {
      foreach inner [objects_of $item] {
        lappend found $inner
      }
    }
  }
  return $found
}

proc render {objects} {
  set names {}
  set kinds {}
  foreach object $objects {
    lassign $object kind name
    lappend names $name
    lappend kinds $kind
  }
  set kind [lsort -unique $kinds]
  if {[llength $kind] != 1} {
    error "mixed objects in one argument: $objects"
  }
  return "\[get_[lindex $kind 0]s {[join $names]}\]"
}

if {$side eq "flat"} {
  file mkdir $work
  file delete $work/result.txt $work/flat.txt $work/top.sdc
  foreach file [list $::env(MODEL_LIB) $::env(MODEL_NETLIST) $::env(MODEL_SPEF)] {
    if {![file exists $file]} {
      write_lines $work/result.txt [list "FAIL $mode $tag - - - - - - missing $file"]
      puts "MODEL CHECK $mode $tag FAIL: missing $file"
      exit 1
    }
  }

  source flow/settings.tcl
  source flow/load.tcl

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $::env(MODEL_NETLIST)
  link_design $::env(TOP)

  set ::clock_tree_built 1
  foreach file $mode_sdc($mode) {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(MODEL_SPEF)
  set ::sta_crpr_enabled 0

  write_sdc -no_timestamp $work/flat.sdc
  set recorded [flat_constraints::load $work/flat.sdc]

  # What the comparison holds equal. The model has no clock tree, and its
  # arcs count from its clock pins. A budget that the SDC counts from a
  # register's clock arrival (at_mean_arrival, -reference_pin) goes to the
  # top as the budget plus the offset that the timer gave it in this
  # session (budget_offset below). clk_core and clk_slow
  # live on inner pins, so each clock that a budget names is made on the port
  # it comes from, with its flat waveform (clk_core on clk_fast in acquire
  # and track, on scan_clk in shift), and sym_clk is generated on its top
  # port from there, so that its latency comes through the model's arcs.
  # Drive, load, uncertainty, derates and case analysis on ports are taken
  # as read. Clock reconvergence pessimism removal is off in both sessions,
  # since the model cannot know which part of two clock paths is shared, so
  # the flat slacks are below sign-off's by that credit (22 ps at sym_ready
  # in acquire at SS in r17).
  #
  # What it leaves out. Every path inside the block and the clock ports
  # themselves. Ports without an input or output delay in the mode (the
  # resets in acquire and track, bounded to their synchronizers by
  # set_max_delay, which a Liberty arc cannot carry) are listed, not
  # compared. sym_clk is compared by its arrival alone, since the flat timer
  # times no data path into a clock's own pin while the model's arc to it is
  # a clock-to-output arc.

  # ---------------------------------------------------------------------------
  # Clocks of the top
  # ---------------------------------------------------------------------------

  set clock_source {}
  set generated_from {}
  set clock_ports {}
  foreach entry $recorded {
    lassign $entry command arguments
    if {$command ni {create_clock create_generated_clock}} continue
    set name [lindex $arguments [expr {[lsearch -exact $arguments -name] + 1}]]
    set targets [objects_of [lindex $arguments end]]
    dict set clock_source $name $targets
    foreach target $targets {
      if {[lindex $target 0] eq "port"} {
        dict set clock_ports [lindex $target 1] $name
      }
    }
    if {$command eq "create_generated_clock"} {
      set source [objects_of [lindex $arguments [expr {[lsearch -exact $arguments -source] + 1}]]]
      set master ""
      set index [lsearch -exact $arguments -master_clock]
      if {$index >= 0} {
        set master [lindex [objects_of [lindex $arguments [expr {$index + 1}]]] 0 1]
      }
      dict set generated_from $name [list $source $master $arguments]
    }
  }

  # The clock defined on a pin or port, as a generated clock's master
  proc clock_on {object} {
    foreach {name targets} $::clock_source {
      if {$object in $targets} {
        return $name
      }
    }
    error "no clock is defined on [lindex $object 1]"
  }

  # The port that a clock comes from, through every master
  proc root_port {name} {
    if {[dict exists $::generated_from $name]} {
      lassign [dict get $::generated_from $name] source master
      set object [lindex $source 0]
      if {[lindex $object 0] eq "port"} {
        return [lindex $object 1]
      }
      if {$master eq ""} {
        set master [clock_on $object]
      }
      return [root_port $master]
    }
    set targets [dict get $::clock_source $name]
    if {[llength $targets] != 1 || [lindex $targets 0 0] ne "port"} {
      error "clock $name is not on one port"
    }
    return [lindex $targets 0 1]
  }

  proc master_of {name} {
    lassign [dict get $::generated_from $name] source master
    if {$master eq ""} {
      set master [clock_on [lindex $source 0]]
    }
    return $master
  }

  # Forwarded clocks: generated clocks whose target is an output port
  set forwarded {}
  set forwarded_clocks {}
  set masters {}
  foreach {name targets} $clock_source {
    if {![dict exists $generated_from $name]} continue
    foreach target $targets {
      if {[lindex $target 0] eq "port" && [get_property [get_ports [lindex $target 1]] direction] eq "output"} {
        lappend forwarded [lindex $target 1]
        dict set forwarded_clocks [lindex $target 1] $name
        dict set masters [lindex $target 1] [master_of $name]
      }
    }
  }

  # ---------------------------------------------------------------------------
  # Port budgets
  # ---------------------------------------------------------------------------

  # The offset that the timer adds to a budget with a reference pin, in ps.
  # clk_core is generated at its mux output, and the timer adds its source
  # latency (port to mux) and the reference register's arrival from the mux
  # each on terms of its own: r18's shift budget at scan_out[0] took 329.1 ps
  # in setup and 293.5 in hold, where the reference register's own late and
  # early arrivals from the port are 338.0 and 284.6. So the offset is read
  # from the timer's paths at a port of the budget: for an input, its
  # arrival at the port less the clock edge and the budget; for an output,
  # the target clock delay of its worst path end on that side.
  proc budget_offset {command ports clock side clock_edge value} {
    set edge_index [expr {$clock_edge eq "rise" ? 0 : 1}]
    set edge_mark [expr {$clock_edge eq "rise" ? "^" : "v"}]
    set edge_time [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] $edge_index]]
    foreach port $ports {
      set name [lindex $port 1]
      set found ""
      if {$command eq "set_input_delay"} {
        set pin [sta::get_port_pin [get_ports $name]]
        foreach vertex [$pin vertices] {
          foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
              set path [$paths next]
              lassign [$path tag] index corner path_transition path_clock path_edge
              if {$path_clock ne $clock || $path_edge ne $edge_mark} continue
              set time [expr {[sta::time_sta_ui [$path arrival]] - $edge_time - $value}]
              if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
                set found $time
              }
            }
            $paths finish
          }
        }
      } else {
        foreach end [find_timing_paths -to [get_ports $name] -path_delay $side -group_path_count 100 -endpoint_path_count 100] {
          if {![$end is_output_delay]} continue
          if {[get_name [$end target_clk]] ne $clock} continue
          set time [sta::time_sta_ui [$end target_clk_delay]]
          if {$found eq "" || ($side eq "max" ? $time < $found : $time > $found)} {
            set found $time
          }
        }
      }
      if {$found ne ""} {
        return $found
      }
    }
    return ""
  }

  sta::worst_slack_cmd max
  set delays {}
  set budget_clocks {}
  set budgeted {}
  set referenced {}
  foreach entry $recorded {
    lassign $entry command arguments
    if {$command ni {set_input_delay set_output_delay}} continue
    set value [lindex $arguments 0]
    set options {}
    set clock ""
    set reference ""
    set side_name ""
    set clock_edge rise
    for {set index 1} {$index < [llength $arguments] - 1} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -clock {
          incr index
          set clock [lindex [objects_of [lindex $arguments $index]] 0 1]
        }
        -reference_pin {
          incr index
          set reference [lindex [objects_of [lindex $arguments $index]] 0 1]
        }
        -min - -max {
          set side_name [string range $word 1 end]
          lappend options $word
        }
        -clock_fall {
          set clock_edge fall
          lappend options $word
        }
        default {
          lappend options $word
        }
      }
    }
    if {$side_name eq ""} {
      error "$command without -min or -max: $arguments"
    }
    set ports [objects_of [lindex $arguments end]]
    if {$reference ne ""} {
      set arrival [budget_offset $command $ports $clock $side_name $clock_edge $value]
      # A budget whose ports time no path (scan_out outside shift) keeps the
      # reference register's own arrival; it moves no compared figure
      if {$arrival eq ""} {
        set arrival [clock_arrival [get_pins $reference] $clock $side_name $clock_edge]
      }
      if {$arrival eq ""} {
        error "no $side_name arrival of $clock at reference pin $reference"
      }
      dict set referenced [list $clock $reference $side_name] $arrival
      set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    }
    lappend delays [format "%s %.4f -clock \[get_clocks %s\] %s %s" $command $value $clock [join $options] [render $ports]]
    lappend budget_clocks $clock
    foreach port $ports {
      dict set budgeted [lindex $port 1] 1
    }
  }

  set top_clocks [lsort -unique $budget_clocks]
  foreach port $forwarded {
    set master [dict get $masters $port]
    if {$master ni $top_clocks} {
      lappend top_clocks $master
    }
  }

  # Clock ports and unbudgeted ports are listed but not compared
  set skipped {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} {
      dict set skipped $name clock
    } elseif {![dict exists $budgeted $name]} {
      dict set skipped $name unbudgeted
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {$name ni $forwarded && ![dict exists $budgeted $name]} {
      dict set skipped $name unbudgeted
    }
  }

  # ---------------------------------------------------------------------------
  # Top constraints
  # ---------------------------------------------------------------------------

  set lines [list "# Generated by scripts/model_check.tcl from the flat session of $mode at $tag" \
    "# ($::env(MODEL_NETLIST), $::env(MODEL_SPEF))" ""]
  set used_ports {}
  foreach name $top_clocks {
    set clock [sta::find_clock $name]
    set root [root_port $name]
    set forwarded_target ""
    foreach target [dict get $clock_source $name] {
      if {[lindex $target 0] eq "port" && [lindex $target 1] in $forwarded} {
        set forwarded_target [lindex $target 1]
      }
    }
    if {$forwarded_target ne ""} continue
    set add [expr {[dict exists $used_ports $root] ? "-add " : ""}]
    dict set used_ports $root 1
    set waveform {}
    foreach time [$clock waveform] {
      lappend waveform [format %.3f [sta::time_sta_ui $time]]
    }
    lappend lines [format "create_clock -name %s -period %.3f -waveform {%s} %s\[get_ports %s\]" \
      $name [sta::time_sta_ui [$clock period]] $waveform $add $root]
  }

  # A forwarded clock keeps its generation, with its master's root port as
  # the source
  foreach port $forwarded {
    foreach {name targets} $clock_source {
      if {[list port $port] ni $targets} continue
      set arguments [lindex [dict get $generated_from $name] 2]
      set options {}
      for {set index 0} {$index < [llength $arguments] - 1} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-name -source -master_clock}} {
          incr index
          continue
        }
        lappend options $word
      }
      set master [dict get $masters $port]
      lappend lines [format "create_generated_clock -name %s -source \[get_ports %s\] -master_clock %s %s \[get_ports %s\]" \
        $name [root_port $master] $master [join $options] $port]
    }
  }
  lappend lines "set_propagated_clock \[all_clocks\]"

  foreach entry $recorded {
    lassign $entry command arguments
    if {$command eq "set_clock_uncertainty" && [lindex $arguments end] in $top_clocks} {
      lappend lines "$command [join $arguments]"
    }
  }
  lappend lines ""
  foreach line $delays {
    lappend lines $line
  }
  lappend lines ""

  # Port settings and derates without objects as read. A derate on the
  # block's own cells stays inside the model.
  foreach entry $recorded {
    lassign $entry command arguments
    if {$command ni {set_load set_driving_cell set_case_analysis set_timing_derate}} continue
    set objects [objects_of [lindex $arguments end]]
    if {$command eq "set_timing_derate"} {
      if {[llength $objects]} continue
      lappend lines "$command [join $arguments]"
      continue
    }
    if {[lsearch -exact -index 0 $objects port] < 0 || [llength [lsearch -all -not -exact -index 0 $objects port]]} continue
    set words {}
    foreach word [lrange $arguments 0 end-1] {
      lappend words [expr {[llength $word] > 1 ? [list $word] : $word}]
    }
    lappend lines "$command [join $words] [render $objects]"
  }
  # The model carries the block's own derates in its arcs
  # (flow/handoff/timing_model.tcl), so the top's derates, which the chip
  # applies to its own cells, are set to 1 on the model cell.
  lappend lines "set_timing_derate -cell_delay -early 1.0 \[get_lib_cells */$::env(TOP)\]"
  lappend lines "set_timing_derate -cell_delay -late 1.0 \[get_lib_cells */$::env(TOP)\]"
  write_lines $work/top.sdc $lines

  set references {}
  dict for {key arrival} $referenced {
    lassign $key clock pin side_name
    lappend references [format "reference %s %s %s %.2f" $clock $side_name $pin $arrival]
  }
  write_lines $work/flat.txt [concat [list "forwarded_clocks $forwarded_clocks"] [lsort -unique $references] \
    [port_rows $forwarded_clocks $skipped]]
  puts "MODEL CHECK $mode $tag: flat session written to $work"
}

# =============================================================================
# Model session
# =============================================================================

# The model in a wrapper, in sta, since openroad links only cells that have
# a LEF

# The wrapper: one instance of the model, every port through to the top
proc write_wrapper {cell file} {
  set ports {}
  set declarations {}
  set connections {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} continue
    set name [$port name]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output inout}} {
      error "model port $name has direction $direction"
    }
    set range ""
    if {[$port is_bus]} {
      if {![regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> from to]} {
        error "bus [$port bus_name] has no range"
      }
      set range "\[$from:$to\] "
    }
    lappend ports $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $iterator finish
  set top "[$cell name]_top"
  write_lines $file [concat [list "// Generated by scripts/model_check.tcl: [$cell name] as one cell" \
    "module $top ([join $ports {, }]);"] $declarations [list "  [$cell name] block (" \
    [join $connections ",\n"] "  );" endmodule]]
  return $top
}

# Model minus flat, in ps, and the verdict of one value
proc compare {flat model} {
  global tolerance
  if {$flat eq "none" && $model eq "none"} {
    return [list - none]
  }
  if {$flat eq "none" || $model eq "none"} {
    return [list - ONE-SIDED]
  }
  if {![string is double -strict $flat] || ![string is double -strict $model]} {
    error "unreadable value: flat $flat, model $model"
  }
  set difference [expr {$model - $flat}]
  return [list [format %+.2f $difference] [expr {abs($difference) > $tolerance ? "MISS" : "ok"}]]
}

proc group_of {name} {
  regsub {\[\d+\]$} $name {} group
  return $group
}

if {$side eq "model"} {
  file delete $work/result.txt
  set status [catch {
    foreach file [list $::env(MODEL_LIB) $work/flat.txt $work/top.sdc] {
      if {![file exists $file]} {
        error "missing $file"
      }
    }

    # The driving cell's library, then the model
    foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_INVBUF_*_[string toupper $tag]_nldm_*.lib] {
      read_liberty $lib
    }
    read_liberty $::env(MODEL_LIB)
    set channel [open $::env(MODEL_LIB)]
    set head [read $channel 4096]
    close $channel
    if {![regexp {library\s*\(\s*"?([^\s")]+)"?\s*\)} $head -> library]} {
      error "$::env(MODEL_LIB) names no library"
    }
    set cells [get_lib_cells $library/*]
    if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $::env(TOP)} {
      error "$::env(MODEL_LIB) does not hold exactly the cell $::env(TOP)"
    }
    set top [write_wrapper [lindex $cells 0] $work/top.v]
    read_verilog $work/top.v
    link_design $top
    read_sdc $work/top.sdc
    set ::sta_crpr_enabled 0

    # Flat rows, and the same rows from the top
    set flat_rows {}
    set references {}
    foreach line [read_lines $work/flat.txt] {
      switch -- [lindex $line 0] {
        forwarded_clocks { set forwarded_clocks [lrange $line 1 end] }
        reference        { lappend references $line }
        input - output - forwarded - clock - unbudgeted {
          if {[llength $line] != 4} {
            error "unreadable line in $work/flat.txt: $line"
          }
          dict set flat_rows [lindex $line 1] $line
        }
        default {
          error "unreadable line in $work/flat.txt: $line"
        }
      }
    }
    set skipped {}
    dict for {name row} $flat_rows {
      if {[lindex $row 0] in {clock unbudgeted}} {
        dict set skipped $name [lindex $row 0]
      }
    }
    set model_rows {}
    foreach row [port_rows $forwarded_clocks $skipped] {
      dict set model_rows [lindex $row 1] $row
    }

    # -------------------------------------------------------------------------
    # Comparison
    # -------------------------------------------------------------------------

    set table {}
    set compared 0
    set misses 0
    set one_sided 0
    set largest 0.0
    set largest_port -
    set excluded {}
    set missing 0
    foreach name [lsort -dictionary -unique [concat [dict keys $flat_rows] [dict keys $model_rows]]] {
      # A model port that the netlist lacks passes only without any timing
      # (the supply pins of a model written from the database)
      if {![dict exists $flat_rows $name] && [lrange [dict get $model_rows $name] 2 3] eq "none none"} {
        lappend excluded "$name (model only, no timing)"
        continue
      }
      if {![dict exists $flat_rows $name] || ![dict exists $model_rows $name]} {
        lappend table [list port $name - - - - - - MISSING]
        incr missing
        continue
      }
      lassign [dict get $flat_rows $name] kind - flat_first flat_second
      lassign [dict get $model_rows $name] model_kind - model_first model_second
      if {$kind in {clock unbudgeted}} {
        lappend excluded "$name ($kind)"
        continue
      }
      if {$kind ne $model_kind} {
        lappend table [list $kind $name $flat_first $model_first - $flat_second $model_second - MISSING]
        incr missing
        continue
      }
      set verdict ok
      set row [list $kind $name]
      foreach flat [list $flat_first $flat_second] model [list $model_first $model_second] {
        lassign [compare $flat $model] difference result
        lappend row $flat $model $difference
        if {$result eq "none"} continue
        incr compared
        if {$result eq "ONE-SIDED"} {
          incr one_sided
          set verdict ONE-SIDED
          continue
        }
        if {abs($difference) > abs($largest)} {
          set largest $difference
          set largest_port $name
        }
        if {$result eq "MISS"} {
          incr misses
          if {$verdict eq "ok"} {
            set verdict MISS
          }
        }
      }
      if {"$flat_first $model_first $flat_second $model_second" eq "none none none none"} {
        set verdict "no path"
      }
      lappend table [concat $row [list $verdict]]
    }

    # Every port in the report, and per group the bit that differs most
    set header [format "%-10s %-16s %9s %9s %8s %9s %9s %8s  %s" Kind Port "Flat" "Model" "Diff" "Flat" "Model" "Diff" Result]
    set report [list "Model check, $mode at $tag, tolerance $tolerance ps (model minus flat)" \
      "Inputs and outputs: setup slack, then hold slack. Forwarded clock: late arrival, then early." "" $header]
    foreach row $table {
      lappend report [format "%-10s %-16s %9s %9s %8s %9s %9s %8s  %s" {*}$row]
    }
    lappend report "" "Not compared: [join $excluded {, }]"
    foreach line $references {
      lassign $line - clock side_name pin arrival
      lappend report "Budget reference: $clock $side_name arrival $arrival ps at $pin"
    }
    write_lines $work/report.txt $report

    set groups {}
    foreach row $table {
      set key [list [lindex $row 0] [group_of [lindex $row 1]]]
      set weight 0.0
      if {[lindex $row end] in {ONE-SIDED MISSING}} {
        set weight 1e9
      } else {
        foreach index {4 7} {
          if {[lindex $row $index] ne "-"} {
            set weight [expr {max($weight, abs([lindex $row $index]))}]
          }
        }
      }
      dict lappend groups $key [list $weight $row]
    }
    puts "Model check, $mode at $tag, tolerance $tolerance ps, each group by its bit that differs most"
    puts "Inputs and outputs: setup slack, then hold slack. Forwarded clock: late arrival, then early."
    puts [format "%-10s %-16s %4s %9s %9s %8s %9s %9s %8s  %s" Kind Port Bits "Flat" "Model" "Diff" "Flat" "Model" "Diff" Result]
    dict for {key members} $groups {
      set worst [lindex [lsort -real -decreasing -index 0 $members] 0 1]
      set results [lsort -unique [lmap member $members {lindex $member 1 end}]]
      set result [expr {[llength $results] == 1 ? [lindex $results 0] : [join $results /]}]
      puts [format "%-10s %-16s %4d %9s %9s %8s %9s %9s %8s  %s" [lindex $key 0] [lindex $worst 1] [llength $members] \
        {*}[lrange $worst 2 7] $result]
    }
    puts "Not compared: [join $excluded {, }]"

    set verdict [expr {$misses || $one_sided || $missing ? "FAIL" : "PASS"}]
    write_lines $work/result.txt [list [format "%s %s %s %d %d %d %d %s %s" $verdict $mode $tag $compared $misses $one_sided \
      $missing [format %+.2f $largest] $largest_port]]
    puts [format "MODEL CHECK %s %s %s: %d values compared, %d beyond %s ps, %d on one side only, %d ports missing, largest %+.2f ps (%s)" \
      $mode $tag $verdict $compared $misses $tolerance $one_sided $missing $largest $largest_port]
    expr {$verdict eq "PASS" ? 0 : 2}
  } message]
  if {$status == 1} {
    puts $::errorInfo
    write_lines $work/result.txt [list "FAIL $mode $tag - - - - - - $message"]
    puts "MODEL CHECK $mode $tag FAIL: $message"
    exit 1
  }
  exit [expr {$message == 0 ? 0 : 1}]
}

# =============================================================================
# Summary
# =============================================================================

if {$side eq "summary"} {
  set runs 0
  set passed 0
  set compared 0
  set misses 0
  set one_sided 0
  set missing 0
  set row_format "%-8s %-6s %8s %7s %9s %7s %10s  %-14s %s"
  puts [format $row_format Mode Corner Compared Beyond One-sided Missing Largest At Result]
  foreach mode $::env(MODEL_MODES) {
    foreach tag {ss ff} {
      incr runs
      set file [file join $::env(MODEL_WORK) ${mode}_$tag result.txt]
      if {![file exists $file]} {
        puts [format $row_format $mode $tag - - - - - - "FAIL, no result"]
        continue
      }
      set line [lindex [read_lines $file] 0]
      lassign $line verdict - - values missed sided absent largest port
      set detail [lrange $line 9 end]
      if {$verdict eq "PASS"} {
        incr passed
      }
      if {[string is integer -strict $values]} {
        incr compared $values
        incr misses $missed
        incr one_sided $sided
        incr missing $absent
      }
      puts [format $row_format $mode $tag $values $missed $sided $absent $largest $port \
        [expr {$detail eq "" ? $verdict : "$verdict, $detail"}]]
    }
  }
  set verdict [expr {$passed == $runs ? "PASS" : "FAIL"}]
  puts "MODEL CHECK $verdict: $passed of $runs runs passed, $compared values compared, $misses beyond $tolerance ps, $one_sided on one side only, $missing ports missing"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}
