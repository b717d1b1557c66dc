# The tree builder trades skew for slack unless it is bounded, so bound it.
set tree_options [list -max_skew $clock_max_skew]
