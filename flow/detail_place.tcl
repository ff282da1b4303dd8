# -----------------------------------------------------------------------------
# detail_place.tcl : electrical repair and legal placement
# -----------------------------------------------------------------------------

source flow/settings.tcl

# Slew and capacitance limits bind at the slow corner, which repair reads alone
set ::env(CORNER) slow
source flow/load.tcl

read_db $build/5_scan_stitch.odb
set_wire_models
foreach file $mode_sdc(acquire) {
  read_sdc $file
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================

# The x1p and xp cells crowd the pins, as in synthesis. SLVT waits for setup
# repair, so that only critical cells take it.
set crowded_cells [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
set slvt_cells    [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
set_dont_use $crowded_cells

# Resets and pipeline valids reach thousands of pins. A fanout limit splits
# them by location first, which is far quicker than repairing their slew
# whole.
set_max_fanout $max_fanout [current_design]
# Functional modes hold scan_en and scan_mode by case analysis, and the timer
# gives a constant net no slew, so repair would leave their nets as they are:
# in r06 a tile buffer of scan_en drove 954 pins, and sign-off read 13.8 ns
# of slew at the scan flops and 1.4 ns of setup miss in shift. Their case
# analysis is lifted for electrical repair alone.
unset_case_analysis [get_ports {scan_en scan_mode}]
# Every data port meets a buffer first, which sign-off's electrical check
# asks of a port that switches (r06: 42 ports met logic directly). Clock
# inputs are left to the tree stage: scan_clk, which is no clock in acquire,
# took a buffer in r08 and shift's core insertion delay rose from 355.0 to
# 382.4 ps. The forwarded clock's output keeps the one buffer that drives it,
# which the tree stage hangs on a leaf net (an added buffer there left that
# buffer's input net without a leaf).
set clock_port_nets {}
foreach port {clk_fast clk_adc pclk scan_clk sym_clk} {
  lappend clock_port_nets [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
}
set_dont_touch $clock_port_nets
buffer_ports -inputs -outputs
unset_dont_touch $clock_port_nets
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# Setup at the slow corner; hold waits for the clock tree
unset_dont_use $slvt_cells
set_dont_use $crowded_cells
repair_timing -setup -verbose

# =============================================================================
# Legalize
# =============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build/6_placed.odb
