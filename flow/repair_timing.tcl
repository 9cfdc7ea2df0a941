# Setup is repaired while cells may still move. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
