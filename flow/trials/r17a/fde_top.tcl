# No design-rule repair on the global routes, as before release 2.4.
unset route_design_margin
