# ============================================================================
# synth.tcl    Yosys synthesis to the slow-corner kit cells
# ============================================================================

yosys -import
source $::env(FLOW_DIR)/settings.tcl

set out_dir    $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_liberty -lib $stdcell_lib(slow)
foreach macro $sram_masters {
    read_liberty -lib $sram_lib($macro,slow)
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions \
    --top $design_top -G CONTEXTS=$::env(CONTEXTS) \
    -j $::env(THREADS) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_top

# ----------------------------------------------------------------------------
# Generic synthesis, hierarchy kept
# ----------------------------------------------------------------------------
# No FSM extraction: Yosys recodes a state register under a name that the
# RTL lacks, and the sign-off proof of register next states then finds
# registers without a partner (run 005: u_regs.link_state and read_class,
# whose recoding left 32 u_regs.core_rdata registers unproved).
synth -top $design_top -nofsm -run :fine
synth -top $design_top -nofsm -run fine:check
chformal -remove
delete {t:$print}

# Flops take the name of the register they hold, for equivalence and scan
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $stdcell_lib(slow) {*}$dont_use_args
opt -purge
setundef -zero

set period_ps [expr {int($core_period * 1000)}]
abc -D $period_ps -liberty $stdcell_lib(slow) {*}$dont_use_args \
    -script $::env(FLOW_DIR)/abc.script
opt_clean -purge

# ----------------------------------------------------------------------------
# Cell count per unit
# ----------------------------------------------------------------------------
tee -q -o $report_dir/synth_units.txt stat -liberty $stdcell_lib(slow)

# ----------------------------------------------------------------------------
# Flatten and write
# ----------------------------------------------------------------------------
# Mapped gates get public names first, so that flattening prefixes each with
# its instance path and placement can still find a unit's gates.
yosys rename -enumerate -pattern g_% {t:sg13g2_*}
flatten
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Output ports that share a net get their own buffer, so the netlist has no assign
insbuf -buf sg13g2_buf_1 A X

tee -q -o $report_dir/synth_check.txt check -assert -mapped
tee -q -o $report_dir/synth_stat.txt stat -liberty $stdcell_lib(slow)

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design_top.v
