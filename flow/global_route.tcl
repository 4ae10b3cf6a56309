source $::env(FCIP_ROOT)/flow/padding.tcl

source $::env(FCIP_ROOT)/flow/routing_layers.tcl

# nets longer than 500 um take repeaters before routing, since a net across the macro row, routed
# round the macros, took 42 antenna diodes at its far end and missed the slew limit on them at ss
# (run 12)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length 500 -slew_margin 20 -cap_margin 20 -verbose
detailed_placement

# repair after global routing keeps a margin of 20% under the slew and capacitance limits, for the
# antenna diodes added after it and the difference between routing estimates and extraction
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

