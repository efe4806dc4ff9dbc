# ============================================================================
# tm_partition.sdc -- buffer partition constraints, all modes
# ============================================================================

# Mode from sign-off (func or shift). The layout flow runs without a mode and
# leaves scan_en free, so that shift paths get hold repair. Mode view is func
# without port drivers, for writing the partition's timing views.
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

# The timing views are written without drivers, because the timing model
# would add the clock driver's delay to every arc.
if {$sdc_mode ne "view"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM models have a typical corner only, so they carry 10 %.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ============================================================================
# Port budgets
# ============================================================================

# Every data input is captured by a register at the pin and every output is
# launched by one, so the partition side of a port path is a port buffer and
# a few microns of wire (about 150 ps with clock to output). The top keeps
# the rest of the 1000 ps period for its register and its wire across the
# spine (egress crossbar register at the spine centre):
#   input  max 650 ps  partition keeps 1000 - 650 - 30 uncertainty = 320 ps
#   output max 650 ps  partition keeps 1000 - 650 - 30 uncertainty = 320 ps
#   min 0 ps           hold at the port registers is closed inside the partition
# In shift mode every port gets 40 % of the 10 ns period. Outside it the
# scan ports get 200 ps, because scan_en fans out to every flop and a chain
# may end anywhere in the partition.
set outside [at_mean_arrival clk]

set data_inputs [get_ports {wr_* rd_* rst_n}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set data_outputs [get_ports {rsp_*}]
set scan_outputs [get_ports {scan_out[*]}]

if {$sdc_mode eq "shift"} {
  set port_delay 4000
  set scan_delay 4000
} else {
  set port_delay 650
  set scan_delay 200
}

# Write and read requests, reset
set_input_delay {*}$outside -max $port_delay $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Read response
set_output_delay {*}$outside -max $port_delay $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
