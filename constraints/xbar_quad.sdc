# ----------------------------------------------------------------------------
# xbar_quad.sdc : bank quad constraints by mode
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

# The bank macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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

# A link path runs from a register in one partition to a register in the
# other. The sender has 300 ps to its pin, the channel 50 ps (12 um of wire
# and the skew between partition trees), the receiver the rest of the period.
set sender      300
set channel     50
set receiver    [expr {1176 - $setup_uncertainty - $sender - $channel}]
set link_input  [expr {$sender + $channel}]
set link_output [expr {$channel + $receiver}]
if {$mode eq "shift"} {
    set link_input  [expr {$period / 2}]
    set link_output [expr {$period / 2}]
}

# Link requests from the hub, reset and scan from the top
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max $link_input $inputs
set_input_delay {*}$core -min 0 $inputs

# Credits and returns to the hub, scan to the top
set outputs [all_outputs]
set_output_delay {*}$core -max $link_output $outputs
set_output_delay {*}$core -min 0 $outputs
