# Chains by location, after global placement
# All pins are fixed by then, so the flow's placement without pins never runs,
# and the chains are stitched after the main global placement instead.

source $::env(FAL_SCAN_STITCH)
scan_stitch $::env(FAL_SCAN_CHAINS) 30.0 sg13g2_buf_1 $::env(REPORTS_DIR)/scan_chains.txt

# The scan output buffers come after the grid.
global_connect
