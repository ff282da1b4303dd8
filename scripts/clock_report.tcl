# -----------------------------------------------------------------------------
# clock_report.tcl : insertion delay and skew per clock
# -----------------------------------------------------------------------------
#
# Environment: CLOCK_ODB (a database with its tree), CLOCK_SPEF (optional,
# its extracted parasitics), MODE, and the targets in
# ps LATENCY_PS (every other leaf), CORE_LATENCY_PS (clk_core leaves in every
# mode) and SKEW_PS (per clock, in acquire and track: the specification
# bounds skew in both rate modes; in shift it is printed, not judged). The
# requirements give 420 ps to leaves reached through the core clock's mux,
# and the architecture to every clk_core leaf; shift's clk_core leaves take
# scan_clk through the same mux's OR gate, so they are judged against it
# too. A leaf's latency is
# the midway of its early and late arrival, as for the port budgets; the mean
# and the skew use it, and the maximum uses the late arrival. Exits 1 on a
# miss or when a register that a clock can reach has no arrival at all.

source flow/settings.tcl
# CORNER names one corner, as sign-off reads them; both otherwise. With both
# loaded, a generated clock's latency at the fast corner takes the slow
# corner's delay up to its source, so the Makefile reads one at a time.
if {![info exists ::env(CORNER)]} {
  set ::env(CORNER) ""
}
source flow/load.tcl

set mode         $::env(MODE)
set latency_ps   $::env(LATENCY_PS)
set core_ps      $::env(CORE_LATENCY_PS)
set skew_ps      $::env(SKEW_PS)
set rate_modes   {acquire track}

read_db $::env(CLOCK_ODB)
set_wire_models
set ::clock_tree_built 1
foreach file $mode_sdc($mode) {
  read_sdc $file
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# Clock wires on the trunk's layers, as the tree stage estimates them
set_wire_rc -clock -layers {M6 M7}
set_propagated_clock [all_clocks]
# A routed database is read with its extracted parasitics (CLOCK_SPEF), any
# other with the placement estimate
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "Parasitics: $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "Parasitics: placement estimate"
}

# =============================================================================
# Leaf arrivals
# =============================================================================

namespace eval clock_arrival {
  variable cell_edges {}

  # The edge that clocks a register: the from-edge of its clock-to-output
  # arc, rise for flops and high latches, fall for low latches
  proc active_edge {vertex} {
    variable cell_edges
    set pin [$vertex pin]
    set port [$pin liberty_port]
    if {$port eq "NULL"} {
      return ""
    }
    set cell [[$port cell] name]
    if {![dict exists $cell_edges $cell]} {
      set edges {}
      foreach arc_set [[lindex [get_lib_cells */$cell] 0] timing_arc_sets] {
        if {[$arc_set role] ni {{Reg Clk to Q} {Latch En to Q}}} continue
        dict set edges [[$arc_set from] name] [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      }
      dict set cell_edges $cell $edges
    }
    set edges [dict get $cell_edges $cell]
    if {![dict exists $edges [$port name]]} {
      return ""
    }
    return [dict get $edges [$port name]]
  }

  # Latency in seconds of one side at a clock pin, the worst of each clock
  # and corner: the arrival less the time of the clock's launching edge
  proc edges {vertex edge side} {
    set latencies {}
    set iterator [$vertex path_iterator $edge $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      # A tag reads: index, corner, transition and side, clock, clock edge
      lassign [$path tag] index corner transition clock clock_edge
      set clock_object [sta::find_clock $clock]
      if {$clock_object eq "NULL" || $clock_edge ni {^ v}} continue
      set edge_time [lindex [$clock_object waveform] [expr {$clock_edge eq "^" ? 0 : 1}]]
      set latency [expr {[$path arrival] - $edge_time}]
      set key [list $clock $corner]
      if {[dict exists $latencies $key]} {
        set kept [dict get $latencies $key]
        set latency [expr {$side eq "max" ? max($kept, $latency) : min($kept, $latency)}]
      }
      dict set latencies $key $latency
    }
    $iterator finish
    return $latencies
  }
}

# Early and late arrival at each register's active edge, by clock, corner
# and pin
sta::worst_slack_cmd max
set times {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} continue
  set name [get_full_name $pin]
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      lassign $key clock corner
      dict lappend times [list $clock $corner $name] $time
    }
  }
}

# A leaf that several clocks reach belongs to the most derived of them, the
# one that reaches the fewest leaves in all.
set leaves_of {}
dict for {key values} $times {
  lassign $key clock corner name
  dict set leaves_of $clock $name 1
}
set owner {}
dict for {clock names} $leaves_of {
  foreach name [dict keys $names] {
    if {![dict exists $owner $name] || [dict size $names] < [dict size [dict get $leaves_of [dict get $owner $name]]]} {
      dict set owner $name $clock
    }
  }
}

# Midway and late latency in ps of each owned leaf, by clock and corner
set arrivals {}
set latest_leaf {}
dict for {key values} $times {
  lassign $key clock corner name
  if {[dict get $owner $name] ne $clock} continue
  set early [tcl::mathfunc::min {*}$values]
  set late  [tcl::mathfunc::max {*}$values]
  dict lappend arrivals [list $clock $corner] [list [expr {($early + $late) / 2 * 1e12}] [expr {$late * 1e12}]]
  # The leaf with the latest arrival, named on a line of its own
  if {![dict exists $latest_leaf [list $clock $corner]] || $late > [lindex [dict get $latest_leaf [list $clock $corner]] 1]} {
    dict set latest_leaf [list $clock $corner] [list $name $late]
  }
}

# =============================================================================
# Figures against the targets
# =============================================================================

set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
set failed 0
foreach clock [lsort $clock_names] {
  set unreached 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $owner [get_full_name $pin]]} {
      incr unreached
    }
  }
  set target [expr {$clock eq "clk_core" ? $core_ps : $latency_ps}]
  set measured 0
  foreach corner $corners {
    if {![dict exists $arrivals [list $clock $corner]]} continue
    set measured 1
    set mids  {}
    set lates {}
    foreach pair [dict get $arrivals [list $clock $corner]] {
      lassign $pair mid late
      lappend mids $mid
      lappend lates $late
    }
    set leaves [llength $mids]
    set mean [expr {[tcl::mathop::+ {*}$mids] / $leaves}]
    set max  [tcl::mathfunc::max {*}$lates]
    set skew [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
    set verdict ok
    set skew_target [expr {$mode in $rate_modes ? $skew_ps : "none"}]
    if {$max > $target || ($mode in $rate_modes && $skew > $skew_ps)} {
      set verdict MISS
      set failed 1
    }
    puts [format "CLOCK %-7s %-8s %-4s leaves %5d  mean %5.1f  max %5.1f (target %s)  skew %5.1f (target %s)  %s" \
      $mode $clock $corner $leaves $mean $max $target $skew $skew_target $verdict]
    puts "LATEST $mode $clock $corner [dict get $latest_leaf [list $clock $corner]]"
  }
  if {$measured} continue
  if {$unreached} {
    puts "CLOCK $mode $clock: $unreached register pins without a propagated arrival MISS"
    set failed 1
  } else {
    puts "CLOCK $mode $clock: no leaves of its own (forwarded, stopped, or every leaf on a derived clock)"
  }
}

if {![dict size $arrivals]} {
  puts "CLOCK $mode: no clock reaches a register MISS"
  set failed 1
}
exit $failed
