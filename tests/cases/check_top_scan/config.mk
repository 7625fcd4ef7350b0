# Scan settings of the small bad top below
export SCAN_SKIP_FLOPS   = *_sync.first_stage*
export SCAN_CHAINS       = 2
export RING_SCAN_CHAINS  = 1
export SCAN_FIRST_BIT    = 4
export SCAN_CHAIN_LIMIT  = 2
