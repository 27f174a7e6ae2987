# stream input on the west edge, stream output on the east edge
set_io_pin_constraint -pin_names [get_ports {s_axis_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {m_axis_*}] -region right:*

# clocks, resets, ahb-lite and scan on the north edge
set north {}
foreach port [get_ports *] {
  if {![string match s_axis_* [get_name $port]] && ![string match m_axis_* [get_name $port]]} {
    lappend north $port
  }
}
set_io_pin_constraint -pin_names $north -region top:*
