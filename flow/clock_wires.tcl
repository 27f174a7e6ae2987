# Clock wires before routing, per direction, from the lengths of release 1.0's routed tree above
# M3: M4 5,406 um and M6 1,323 um across, M5 4,411 um and M7 39 um up. The pin stubs on M2 and M3
# are left out, because with them the estimate of that tree read 85 ps further from its extraction
# (runs/clock-1.rst).
set_wire_rc -clock -h_resistance 1.865E-02 -h_capacitance 1.868E-01 -v_resistance 1.929E-02 -v_capacitance 1.711E-01
