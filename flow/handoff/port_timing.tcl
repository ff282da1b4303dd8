# -----------------------------------------------------------------------------
# port_timing.tcl : clock arrivals and port slack of one mode and corner
# -----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

set handoff $build/handoff
set reports $build/reports/handoff
set top     $::env(TOP)
set mode    $::env(MODE)
set kind    $::env(SDC_KIND)
set corner  [lindex $corners 0]
set tag     [string tolower $corner_tag($corner)]
file mkdir $reports

# Parasitics before the constraints, so that the budgets' reference
# registers are chosen on the extracted tree
read_db $build/final.odb
read_spef $handoff/${top}_$tag.spef

# The project's constraints as sign-off reads them give the arrivals that
# write_sdc.py puts into the hand-off SDC. That SDC is then read alone at
# the same corner, and check_sdc.py compares the two port slack tables.
if {$kind eq "project"} {
  set ::clock_tree_built 1
  foreach file $mode_sdc($mode) {
    read_sdc $file
  }
} elseif {$kind eq "handoff"} {
  set ::handoff_corner $tag
  read_sdc $handoff/${top}_$mode.sdc
} else {
  error "port_timing: SDC_KIND must be project or handoff"
}
set_propagated_clock [all_clocks]

# =============================================================================
# Clock arrivals
# =============================================================================

# Each budget counts from the register that at_mean_arrival picks, the one
# nearest its clock's mean arrival, from its late arrival in setup and its
# early one in hold. Each is written less the arrival at the clock's own
# source pin, since the timer adds a generated clock's source latency to a
# port delay itself, the early one where it takes the early network arrival
# of the reference pin. The register and the mean follow, in the order the
# clocks appear.
proc reference_arrival {clock pin side} {
  set edge_time [lindex [[sta::find_clock $clock] waveform] 0]
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      lassign [$path tag] index path_corner transition path_clock clock_edge
      if {$path_clock ne $clock || $clock_edge ne "^"} continue
      set time [expr {([$path arrival] - $edge_time) * 1e12}]
      set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
    }
    $paths finish
  }
  if {$found eq ""} {
    error "port_timing: no $side arrival of $clock at [get_full_name $pin]"
  }
  return $found
}

if {$kind eq "project"} {
  set budget_clocks {}
  foreach path $mode_sdc($mode) {
    set file [open $path]
    foreach {match clock} [regexp -all -inline {at_mean_arrival\s+(\w+)} [read $file]] {
      if {$clock ni $budget_clocks} {
        lappend budget_clocks $clock
      }
    }
    close $file
  }
  set file [open $reports/arrivals_${mode}_$tag.txt w]
  foreach clock $budget_clocks {
    set words [at_mean_arrival $clock]
    set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set early  [expr {[reference_arrival $clock $pin min] - [reference_arrival $clock $source min]}]
    set late   [expr {[reference_arrival $clock $pin max] - [reference_arrival $clock $source max]}]
    puts $file [format "%-10s %8.1f %8.1f %8.1f %s" $clock $early $late [mean_clock_arrival $clock] [get_full_name $pin]]
  }
  close $file
}

# =============================================================================
# Input slews
# =============================================================================

# The slew that the specification's driving cell gives at each input, late
# and early, rising and falling: the Liberty models (timing_model.tcl) are
# timed at these slews, with the driving cells left out.
if {$kind eq "project"} {
  set file [open $reports/input_slews_${mode}_$tag.txt w]
  puts $file "# port, slew in ps: late rise, late fall, early rise, early fall"
  foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
    set object [get_ports $port]
    set slews {}
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      lappend slews [format %.4f [get_property $object $property]]
    }
    puts $file [format "%-16s %s" $port [join $slews]]
  }
  close $file
}

# =============================================================================
# Port slack
# =============================================================================

# A clock input's own slack is that of every path it clocks, so it is left
# out. The forwarded clock's output budget is kept.
set clock_inputs {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[sta::pin_direction $source] eq "input"} {
      lappend clock_inputs [get_full_name $source]
    }
  }
}

proc slack_text {value} {
  if {abs($value) > 1e6} {
    return none
  }
  return [format %.1f $value]
}

set file [open $reports/port_timing_${mode}_${tag}_$kind.txt w]
foreach port [lsort [lmap object [get_ports *] {get_full_name $object}]] {
  if {$port in $clock_inputs} continue
  set object [get_ports $port]
  set setup [slack_text [get_property $object slack_max]]
  set hold  [slack_text [get_property $object slack_min]]
  puts $file [format "%-16s %10s %10s" $port $setup $hold]
}
close $file
