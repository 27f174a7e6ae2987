# setup repair on placed wires, before legalization
estimate_parasitics -placement
repair_timing_helper -setup
