# Placement at a density of 0.56.
set place_density 0.56
