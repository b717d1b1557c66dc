# Placement at a density of 0.57.
set place_density 0.57
