# Detailed route along the global guides, on M2 to M7
source flow/backend_setup.tcl

read_db [stage_database DROUTE_INPUT $build_dir/groute.odb]
if {![grt::have_routes]} {
  error "detailed route: $build_dir/groute.odb holds no global route"
}

# The iteration cap ends a run that does not converge; its markers stay in the report.
# On the first full placement the count fell from 100,186 after the first
# iteration to 23,241 after the sixth, 15 to 21 minutes each, so the router
# stops after iteration 5 (six in all) until the cause is mended.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route \
  -droute_end_iter 5 \
  -output_drc $build_dir/droute_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
write_db $build_dir/route.odb

# Violations left here go on to the ECO stage, whose own routing pass takes
# them up again; sign-off's DRC judges the final layout.
if {$violations > 0} {
  puts "detailed route: WARNING $violations violations left, see $build_dir/droute_drc.rpt"
}
