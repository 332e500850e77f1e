read_db $::env(ROUTE_INPUT)

# DETAILED ROUTE STEP
# The first step starts from the global routes. A later step starts from the wires of the one before, and its
# first three iterations then only touch the violations.
detailed_route -droute_end_iter $::env(ROUTE_LAST_ITERATION) -output_drc $::env(ROUTE_OUTPUT).drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "route step: $violations violations"

write_db $::env(ROUTE_OUTPUT).new
file rename -force $::env(ROUTE_OUTPUT).new $::env(ROUTE_OUTPUT)
set output [open $::env(ROUTE_OUTPUT).violations w]
puts $output $violations
close $output
