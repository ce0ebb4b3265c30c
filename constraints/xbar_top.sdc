# ----------------------------------------------------------------------------
# xbar_top.sdc : crossbar top constraints by mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# The flow runs with no mode set: functional clocks, scan enable left free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 1176
set reg_period 10000
if {$mode eq "shift"} {
    set core_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional capture: scan multiplexers select the data input and the root
# gates follow the idle controller.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Scan shift: chains shift and every root gate is forced open.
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
set reg [at_mean_arrival clk_reg]

set engine_delay [expr {$mode eq "shift" ? 5000 : 470}]
set ingest_delay [expr {$mode eq "shift" ? 5000 : 645}]
set other_delay  [expr {$core_period / 2}]
set reg_delay    5000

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

# Register port, south edge, on clk_reg
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg -max $reg_delay $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set_output_delay {*}$reg -max $reg_delay $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

# Scan, south edge, at half the period of clk_core. The scan enable is held
# in capture and changes only between shift cycles at 100 MHz, so outside
# shift mode it is given the partitions' own link budget rather than half
# the core period, which its buffer trees inside the partitions can't meet.
# Chain 15 runs through the register front end, so its ports are timed on
# clk_reg.
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_enable_delay [expr {$mode eq "shift" ? $other_delay : 350}]
set_input_delay {*}$core -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max $other_delay $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $other_delay $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_input_delay {*}$reg -max $reg_delay [get_ports {scan_in[15]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg -max $reg_delay [get_ports {scan_out[15]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The reset pins assert the synchronizers asynchronously at any time, so
# their paths are bounded in length from the pin, with no external delay and
# no hold or removal check.
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$reg 0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ----------------------------------------------------------------------------
# clk_reg and clk_core crossings
# ----------------------------------------------------------------------------

# The register front end and the configuration block exchange a level
# request and acknowledge through two-flop synchronizers, and the command and
# read data stay stable until the other side has seen the handshake. Each
# direction is bounded to one clk_core period, with no hold check.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
