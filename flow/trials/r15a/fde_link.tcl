# One row more than the released box, 1,500 x 786.24 um (1.179 mm2).
set die_area {0 0 1500 786.24}
set core_area {0 0 1500 782.46}
