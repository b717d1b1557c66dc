# Design-rule repair on the global routes with 20% of each limit in hand.
set route_design_margin 20
