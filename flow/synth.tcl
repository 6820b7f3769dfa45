# ==========================================================================
# synth.tcl: Yosys synthesis of lundy_txe at the slow corner
# ==========================================================================

yosys -import

set top      $::env(DESIGN)
set out_dir  $::env(OUT_DIR)
set flat     $::env(SYNTH_FLAT)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
set lib_args {}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
    lappend lib_args -liberty $lib
}

set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}

# --------------------------------------------------------------------------
# RTL
# --------------------------------------------------------------------------
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(SOURCES)
setattr -unset init
hierarchy -check -top $top

# --------------------------------------------------------------------------
# Generic synthesis
# --------------------------------------------------------------------------
if {$flat} {
    synth -top $top -flatten -run :fine
} else {
    # Units stay whole so that their cells can be counted.
    synth -top $top -run :fine
}
synth -top $top -run fine: -noabc
chformal -remove
splitnets
yosys rename -wire t:*DFF*
opt -purge

# --------------------------------------------------------------------------
# Leaf clock gates
# --------------------------------------------------------------------------
# Registers that UNGATED_REGISTERS names keep their enable as a multiplexer
# in front of the flop and get no gate: a leaf gate is clocked ahead of its
# registers by the tree below it, so its enable has that much less of the
# cycle than a flop's data input.
foreach pattern $::env(UNGATED_REGISTERS) {
    set selection [list c:$pattern t:\$_*DFF*E_* %i]
    select -assert-min 1 {*}$selection
    select -count {*}$selection
    dffunmap -ce-only {*}$selection
}

# SE is tied low here and moved to scan_en by the scan step.
clockgate -pos $::env(LEAF_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(LEAF_GATE_MIN)

# --------------------------------------------------------------------------
# Mapping
# --------------------------------------------------------------------------
techmap -map $::env(PLATFORM_DIR)/yoSys/cells_latch_L.v
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use_args
opt
setundef -zero

set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel

abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $constraint_file -D $::env(SYNTH_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}[list [lindex $::env(ABC_DRIVER_CELL) 0] A Y]

# --------------------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------------------
check -assert -mapped
if {$flat} {
    tee -o $out_dir/synth_stat.rpt stat {*}$lib_args
    write_verilog -noexpr -nohex -nodec -noattr $out_dir/synth.v
} else {
    tee -o $out_dir/synth_units.rpt stat {*}$lib_args -top $top
}
