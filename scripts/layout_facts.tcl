# -----------------------------------------------------------------------------
# layout_facts.tcl : pin positions, supply stripes and SRAM placement of a
# database, for the integration notes (sections 2, 3.1 and 7)
# -----------------------------------------------------------------------------
#
# LAYOUT_ODB names the database. Each line starts with PINS, STRIPES or SRAM;
# the run stops with an error where an interface has no pin, a pin has no
# shape, or a supply net has no stripe on M8 or M9.

read_db $::env(LAYOUT_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# =============================================================================
# Pins by interface
# =============================================================================

set interfaces {
  Clock        {^clk_fast$}
  {Core reset} {^rst_n$}
  ADC          {^(clk_adc|adc_rst_n|adc_data\[\d+\]|adc_valid)$}
  APB          {^(pclk|presetn|paddr\[\d+\]|psel|penable|pwrite|pwdata\[\d+\]|prdata\[\d+\]|pready|pslverr)$}
  Stream       {^(sym_clk|sym_data\[\d+\]|sym_valid|sym_ready|sym_end|rpt_data\[\d+\]|rpt_valid)$}
  Scan         {^(scan_en|scan_mode|scan_in\[\d+\]|scan_out\[\d+\])$}
  {Scan clock} {^scan_clk$}
}

set claimed {}
foreach {name pattern} $interfaces {
  set xs {}
  set ys {}
  set layers {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]]} {
      continue
    }
    set shapes 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
    if {!$shapes} {
      error "layout_facts: pin [$bterm getName] has no shape"
    }
    lappend claimed [$bterm getName]
    incr count
  }
  if {!$count} {
    error "layout_facts: interface $name has no pin"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  puts [format "PINS %-11s count %3d layers %-6s x %s to %s y %s to %s" [string map {" " _} $name] $count \
    [join [lsort -unique $layers] ,] [um [lindex $xs 0]] [um [lindex $xs end]] [um [lindex $ys 0]] [um [lindex $ys end]]]
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $claimed [$bterm getName]] < 0 && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    error "layout_facts: pin [$bterm getName] belongs to no interface"
  }
}

# =============================================================================
# Supply stripes on M8 and M9
# =============================================================================

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "layout_facts: no net $net_name"
  }
  foreach layer_name {M8 M9} {
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![llength $boxes]} {
      error "layout_facts: $net_name has no stripe on $layer_name"
    }
    # A stripe's span is the span that most of the layer's shapes share;
    # shorter shapes (ends at the core edge, via landings) are counted apart
    set vertical [expr {$layer_name eq "M9"}]
    set spans {}
    set centres {}
    foreach b $boxes {
      lassign $b x0 y0 x1 y1
      if {$vertical} {
        dict incr spans "$y0 $y1"
        lappend centres [expr {($x0 + $x1) / 2}]
      } else {
        dict incr spans "$x0 $x1"
        lappend centres [expr {($y0 + $y1) / 2}]
      }
    }
    set best ""
    set best_count 0
    dict for {span n} $spans {
      if {$n > $best_count} {
        set best $span
        set best_count $n
      }
    }
    set centres [lsort -integer -unique $centres]
    set pitch [expr {[llength $centres] > 1 ? [um [expr {[lindex $centres 1] - [lindex $centres 0]}]] : "-"}]
    puts [format "STRIPES %s %s %s count %d, %d with span %s to %s; centres %s to %s, pitch %s" $net_name $layer_name \
      [expr {$vertical ? "vertical" : "horizontal"}] [llength $boxes] $best_count [um [lindex $best 0]] \
      [um [lindex $best 1]] [um [lindex $centres 0]] [um [lindex $centres end]] $pitch]
  }
}

# =============================================================================
# SRAM placement
# =============================================================================

set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts [format "SRAM %-28s %-16s %s x %s %s at %s, %s %s" [$inst getName] [$master getName] \
    [um [$master getWidth]] [um [$master getHeight]] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
    [$inst getPlacementStatus]]
  incr count
}
if {!$count} {
  error "layout_facts: no SRAM"
}
puts "LAYOUT FACTS [file tail $::env(LAYOUT_ODB)]: $count SRAMs"
