# Setup repair at placement, so that placed timing is judged after the kind of
# repair that the clock-tree stage repeats; hold waits for the tree.

# The stock detailed-placement step sources the platform's setRC.tcl after loading the design,
# which halves the wire capacitance of flow/layer_rc.tcl. Restore the matched estimates, or
# the repair sees 58 endpoints where the placed design has over 6,000 (run 18).
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# supply pins of the buffers that repair added
global_connect
