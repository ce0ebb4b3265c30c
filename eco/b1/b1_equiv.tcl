# ----------------------------------------------------------------------------
# b1_equiv.tcl : patched quad netlist against the B1 synthesis
# ----------------------------------------------------------------------------

# Registers are paired by instance name, as the state (IQN) of the Liberty
# flop models, so that every next state and output is proven on its own.

source $::env(LEVEL_VARS)
set proof_dir $::env(PROOF_DIR)
set script_dir [file dirname [file normalize [info script]]]
file mkdir $proof_dir

set libraries {}
foreach library $::env(SLOW_LIB_FILES) {
    if {![string match *fakeram* $library]} {
        lappend libraries $library
    }
}

proc load_netlist {netlist side} {
    global libraries proof_dir script_dir
    yosys design -reset
    foreach library $libraries {
        yosys read_liberty -ignore_miss_func -ignore_miss_data_latch $library
    }

    # The database writes flat names with '/', synthesis keeps the modules.
    # Both become dotted paths once the gate netlist's slashes are dots.
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    if {$side eq "gate"} {
        if {[string first "//" $text] >= 0 || [string first "/*" $text] >= 0} {
            error "$netlist holds comments, so its names cannot be mapped"
        }
        set text [string map {/ .} $text]
    }
    set copy $proof_dir/$side.v
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle

    yosys read_verilog $script_dir/b1_proof.v
    yosys read_verilog $copy
    yosys hierarchy -top b1_proof_top
    yosys setattr -mod -unset keep_hierarchy
    yosys flatten -wb
    yosys proc
    yosys opt_clean
    yosys expose -input w:*.read_cut

    # Only ports and register states are matched by name
    yosys select -set matched w:*.IQN w:*.in_state x:*
    yosys rename -hide w:* @matched %d
    yosys tee -q -o $proof_dir/$side.registers select -list w:*.IQN
    yosys design -stash $side
}

proc register_names {side} {
    set handle [open $::proof_dir/$side.registers]
    set names [lsort [split [string trim [read $handle]] "\n"]]
    close $handle
    return $names
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

load_netlist $::env(B1_GOLD) gold
load_netlist $::env(B1_GATE) gate

set gold_registers [register_names gold]
set gate_registers [register_names gate]
set gold_only {}
foreach name $gold_registers {
    if {[lsearch -sorted $gate_registers $name] < 0} {
        lappend gold_only $name
    }
}
set gate_only {}
foreach name $gate_registers {
    if {[lsearch -sorted $gold_registers $name] < 0} {
        lappend gate_only $name
    }
}
puts "b1_equiv: [llength $gold_registers] registers in the synthesis, [llength $gate_registers] in the netlist"
if {[llength $gold_only] || [llength $gate_only]} {
    puts "b1_equiv: only in the synthesis: [lrange $gold_only 0 9]"
    puts "b1_equiv: only in the netlist: [lrange $gate_only 0 9]"
    puts "b1_equiv: FAIL: the register sets differ"
    exit 1
}

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

yosys design -copy-from gold -as gold b1_proof_top
yosys design -copy-from gate -as gate b1_proof_top
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2

# An error inside Yosys ends the run without a Tcl error, so the verdict is
# read from the status report instead of equiv_status -assert.
yosys tee -q -o $proof_dir/equiv_status.rpt equiv_status
set handle [open $proof_dir/equiv_status.rpt]
set status [read $handle]
close $handle
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven]} {
    puts "b1_equiv: FAIL: no status in $proof_dir/equiv_status.rpt"
    exit 1
}
if {$unproven > 0 || $proven == 0} {
    puts "b1_equiv: FAIL: $unproven of [expr {$proven + $unproven}] points unproven, see $proof_dir/equiv_status.rpt"
    exit 1
}
puts "b1_equiv: PASS: $proven points proven ([llength $gold_registers] registers, outputs and macro inputs)"
