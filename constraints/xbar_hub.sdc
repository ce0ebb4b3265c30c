# ----------------------------------------------------------------------------
# xbar_hub.sdc : port hub constraints by mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# The flow runs with no mode set: functional clocks, scan enable left free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

set period 1176
if {$mode eq "shift"} {
    set period 10000
}
set setup_uncertainty 35
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Reorder buffers and schedule tables have a typical view only, so they take
# twice the cell derate.
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional capture: scan multiplexers select the data input.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Scan shift: every scan multiplexer selects its chain input.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Boundary electrical
# ----------------------------------------------------------------------------

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk_core]

# Engine and ingest ports pass straight through the top, whose port buffer
# and few um of wire to the hub's edge take 50 ps at SS.
set top_wire     50
set engine_delay [expr {470 + $top_wire}]
set ingest_delay [expr {645 + $top_wire}]

# A link path runs from a register in one partition to a register in the
# other. The sender has 300 ps to its pin, the channel 50 ps (12 um of wire
# and the skew between partition trees), the receiver the rest of the period.
set sender      300
set channel     50
set receiver    [expr {1176 - $setup_uncertainty - $sender - $channel}]
set link_input  [expr {$sender + $channel}]
set link_output [expr {$channel + $receiver}]

if {$mode eq "shift"} {
    set engine_delay [expr {$period / 2}]
    set ingest_delay [expr {$period / 2}]
    set link_input   [expr {$period / 2}]
    set link_output  [expr {$period / 2}]
}

# Engine streams, west edge
set engine_inputs [get_ports -filter "direction == input" eng_*]
set engine_outputs [get_ports -filter "direction == output" eng_*]
set_input_delay {*}$core -max $engine_delay $engine_inputs
set_input_delay {*}$core -min 0 $engine_inputs
set_output_delay {*}$core -max $engine_delay $engine_outputs
set_output_delay {*}$core -min 0 $engine_outputs

# Sample ingest, north edge
set ingest_inputs [get_ports -filter "direction == input" ing_*]
set ingest_outputs [get_ports -filter "direction == output" ing_*]
set_input_delay {*}$core -max $ingest_delay $ingest_inputs
set_input_delay {*}$core -min 0 $ingest_inputs
set_output_delay {*}$core -max $ingest_delay $ingest_outputs
set_output_delay {*}$core -min 0 $ingest_outputs

# Quad links, and the top's configuration, idle control, reset and scan
set link_inputs [get_ports -filter "direction == input" {q*_* port_hold cfg_* tbl_* rst_core_n scan_*}]
set link_outputs [get_ports -filter "direction == output" {q*_* busy tbl_* scan_*}]
set_input_delay {*}$core -max $link_input $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max $link_output $link_outputs
set_output_delay {*}$core -min 0 $link_outputs
