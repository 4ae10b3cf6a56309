# scan chains, then the spare cells, which stay out of them
source $::env(FCIP_ROOT)/flow/scan_stitch.tcl
source $::env(FCIP_ROOT)/flow/spares.tcl
