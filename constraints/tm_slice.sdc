# ============================================================================
# tm_slice.sdc -- slice top constraints, all modes
# ============================================================================

# Mode from sign-off (func or shift). The layout flow runs without a mode and
# leaves scan_en free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
} else {
  set sdc_mode flow
}

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ============================================================================
# Test mode
# ============================================================================

# Scan enable is a constant in each sign-off mode: low for functional
# capture, high while the chains shift.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$sdc_mode ne "flow"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The link memory model has a typical corner only, so it carries 10 %.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Port budgets
# ============================================================================

# Budgets count from the mean clock arrival at the slice registers, because
# the chip balances this tree against its neighbours from the shared tap.
set outside [at_mean_arrival clk]

if {$sdc_mode eq "shift"} {

  # Shift mode, 40 % of the 10 ns period on every port
  set_input_delay  {*}$outside -max 4000 [all_inputs -no_clocks]
  set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 4000 [all_outputs]
  set_output_delay {*}$outside -min 0    [all_outputs]

} else {

  # Ingress, west edge
  set_input_delay  {*}$outside -max 450 [get_ports {in_*}]
  set_input_delay  {*}$outside -min 0   [get_ports {in_*}]

  # Priority flow control, west edge
  set_output_delay {*}$outside -max 550 [get_ports {pfc_xoff[*]}]
  set_output_delay {*}$outside -min 0   [get_ports {pfc_xoff[*]}]

  # Egress, east edge
  set_output_delay {*}$outside -max 400 [get_ports {eg_*}]
  set_output_delay {*}$outside -min 0   [get_ports {eg_*}]

  # Credits, east edge
  set_input_delay  {*}$outside -max 500 [get_ports {cr_*}]
  set_input_delay  {*}$outside -min 0   [get_ports {cr_*}]

  # Reset, north edge. It is registered next to its pin, so half the period
  # is ample.
  set_input_delay  {*}$outside -max 500 [get_ports rst_n]
  set_input_delay  {*}$outside -min 0   [get_ports rst_n]

  # Scan, south edge. The scan ports move only in shift mode, so here they
  # take only 50 ps outside the slice. A partition's chain may end 770 ps
  # after the clock, and its output still has to cross the spine.
  set_input_delay  {*}$outside -max 50 [get_ports {scan_en scan_in[*]}]
  set_input_delay  {*}$outside -min 0  [get_ports {scan_en scan_in[*]}]
  set_output_delay {*}$outside -max 50 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0  [get_ports {scan_out[*]}]
}
