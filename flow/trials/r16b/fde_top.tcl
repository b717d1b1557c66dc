# The top placed at a target density of 0.58.
set place_density 0.58
