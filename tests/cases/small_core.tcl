# A core 106 rows lower than the fixed outline, which the bands no longer fit at their density.
set core_box {10.08 11.34 2370.24 1186.92}
set die_size {2380.32 1198.26}
