# laypnr repairs setup and hold on extracted wires, reroutes what it changed and takes back rounds
# that lose. Its own antenna repair and the router's DRC report follow each round.
repair_routed_timing -setup_margin 0.02 -hold_margin 0.02 \
    -extract_args [list -ext_model_file $::extraction_rules] \
    -route_args [concat $::route_options [list -output_drc $::out/5_route_drc.rpt]]
