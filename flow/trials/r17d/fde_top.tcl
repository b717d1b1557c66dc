# Placement at a density of 0.60.
set place_density 0.60
