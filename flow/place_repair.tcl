# scan_en held again for timing
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup repair on placed wires, before legalization
if {$::env(AEC_PLACE_REPAIR)} {
  estimate_parasitics -placement
  repair_timing_helper -setup
}
