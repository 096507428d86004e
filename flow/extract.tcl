# Extraction of a stage

set skip_constraints 1
source flow/load.tcl
extract_routes
write_spef $::env(STAGE_OUT).spef
puts "route: [file tail $::env(STAGE_OUT).spef] written"
