# Synthesis of one level from the SYNTH_* variables of tools.mk: gatesyn tools/synth.tcl NETLIST REPORT_DIR
lassign $argv netlist reports

set_thread_count $::env(THREADS)

# Libraries and layout data
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# The sign-off RTL check pairs flip-flops with the source by name, so constant, equal and complementary
# registers are kept as written.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gating
set_clock_gating -cells sg13g2_slgcp_1

# Sources
foreach box $::env(SYNTH_BLACKBOXES) { read_rtl -blackbox $box }
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
# With an exception through the lane's reset gate, synthesis takes no clock-gate enable at all (SEQ-011),
# so the constraints leave that exception out when ::synthesis is set.
set ::synthesis 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
stat > $reports/synth_stat.rpt
write_netlist $netlist
