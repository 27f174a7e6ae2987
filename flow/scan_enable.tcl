# scan_en and test_mode are held by case analysis, so repair_design would leave their nets (some
# 14,000 loads on scan_en, and a NAND2x1 on test_mode with 46 loads and 0.93 ns slew at SS in run
# r2) unbuffered. They are released for the electrical repair of this step only.
unset_case_analysis [get_ports {scan_en test_mode}]
