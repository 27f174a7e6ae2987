# register file reads to the lane operand registers, reported on their own
group_path -name regfile -from [get_cells u_regfile.*]
