# after the first global placement: chains by location

source $::env(FAL_SCAN_STITCH)
scan_stitch $::env(FAL_SCAN_CHAINS) 30.0 sg13g2_buf_1 $::env(REPORTS_DIR)/scan_chains.txt
