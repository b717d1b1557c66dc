# Placement at a density of 0.56, design-rule repair on the global routes with 20% of each limit in hand.
set place_density 0.56
set route_design_margin 20
