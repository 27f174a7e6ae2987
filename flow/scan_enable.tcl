# scan_en is held by case analysis, so repair_design would leave its net of some 14,000 loads unbuffered. It is released for the electrical repair of this step only.
unset_case_analysis [get_ports scan_en]
