# Good case for flow/check_port_diodes.tcl: the diodes of flow/port_diodes.tcl put in and legalized
place_port_diodes $antenna_diode $port_diode_reach
detailed_placement
