# register file reads, from the entries and the registered entry selects of port a to the registers
# that take the read data, reported on their own
group_path -name regfile -from [get_cells {u_regfile.* u_gru.read_select*}]
