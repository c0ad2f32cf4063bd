# A core 106 rows lower than the fixed outline, which the bands no longer fit at their density.
set core_box {10.08 11.34 2422.56 1228.50}
set die_size {2432.64 1239.84}
