# -----------------------------------------------------------------------------
# functional.sdc : port budgets and crossings in acquire and track
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_period $::core_period
set core_clock  [at_mean_arrival clk_core]

# =============================================================================
# ADC interface (clk_adc)
# =============================================================================

set adc_clock  [at_mean_arrival clk_adc]
set adc_inputs [get_ports {adc_data* adc_valid}]
set_input_delay {*}$adc_clock -max 1000 $adc_inputs
set_input_delay {*}$adc_clock -min 0    $adc_inputs

# =============================================================================
# APB interface (pclk)
# =============================================================================

set apb_clock   [at_mean_arrival pclk]
set apb_inputs  [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay  {*}$apb_clock -max 4000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# =============================================================================
# Stream and report (sym_clk)
# =============================================================================

# Half the core period on each side of the forwarded clock's pin
set stream_inputs  [get_ports {sym_ready sym_end}]
set stream_outputs [get_ports {sym_data* sym_valid rpt_data* rpt_valid}]
set_input_delay  -clock sym_clk -max [expr {0.5 * $core_period}] $stream_inputs
set_input_delay  -clock sym_clk -min 0                           $stream_inputs
set_output_delay -clock sym_clk -max [expr {0.5 * $core_period}] $stream_outputs
set_output_delay -clock sym_clk -min 0                           $stream_outputs

# The forwarded clock is itself an output, held to the same window against
# the core clock that it carries
set_output_delay {*}$core_clock -max [expr {0.5 * $core_period}] [get_ports sym_clk]
set_output_delay {*}$core_clock -min 0                           [get_ports sym_clk]

# =============================================================================
# Scan ports (clk_core)
# =============================================================================

set scan_inputs  [get_ports {scan_in* scan_en scan_mode}]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$core_clock -max [expr {0.4 * $core_period}] $scan_inputs
set_input_delay  {*}$core_clock -min 0                           $scan_inputs
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $scan_outputs
set_output_delay {*}$core_clock -min 0                           $scan_outputs

# =============================================================================
# Resets
# =============================================================================

# Each reset port asserts asynchronously and is released through its own
# synchronizer, so its paths get a bound instead of a clock.
set reset_ports [get_ports {rst_n adc_rst_n presetn}]
set reset_pins  [get_pins *.chain*/RESETN]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports -to $reset_pins
set_false_path -hold -from $reset_ports -to $reset_pins

# =============================================================================
# Scan chains
# =============================================================================

# Lockup latches join the chains across clock domains and pass scan data
# only while scan_en is high, which functional modes hold low. Their link
# between unrelated clocks is bounded like a crossing and has no hold check.
set lockup_outputs [get_pins scan_lockup_*/Q]
set_max_delay 1000 -ignore_clock_latency -through $lockup_outputs
set_false_path -hold -through $lockup_outputs
