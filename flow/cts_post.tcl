# After the tree: the SRAM and line synchronizer clock taps, then timing repair against the
# committed SDC
#
# The SDC is read again with the tree built, so that repair sees the propagated clocks and the
# port budgets from the pins. SDC_FILE is unset at this stage.

source $::env(PROJECT_DIR)/flow/sram_clock.tcl
source $::env(PROJECT_DIR)/flow/line_sync_clock.tcl
source $::env(PROJECT_DIR)/flow/clock_fanout.tcl
repair_clock_fanout 8
source $::env(PROJECT_DIR)/flow/clock_leaves.tcl
move_far_clock_leaves 60
detailed_placement

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/clock_report.tcl

# The platform holds sizing to cells of the same outline. Here any size may be taken, and
# detailed placement legalises the resized cells.
set ::env(MATCH_CELL_FOOTPRINT) 0

# nets that placement left long, read with the tree's wires
repair_design_helper
buffer_far_clock_registers 200
detailed_placement
estimate_parasitics -placement
repair_timing_helper

# One call of the repair stops at its pass limit, so setup and then hold are repaired once
# more. In run 7 the second setup call took -0.44 ns to -0.30 ns.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source $::env(PROJECT_DIR)/flow/hold_mend.tcl
mend_hold $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) 6
detailed_placement

# Repair drops hold delay cells at their driver's pin, and for pads and SRAMs that is outside
# the rows, so legalisation moved them up to 240 um (run 10's placement: setup +0.01 ns
# before it, -1.91 ns after). Setup is repaired once more on the legal placement by sizing
# and swaps only, since buffering here strung 49 single buffers on an NCO adder's side path.
estimate_parasitics -placement
repair_timing -setup -skip_buffering -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
