# speed grade 1100, read over the partition's own settings

# the release's outline, whatever the grade's netlist adds
export DIE_HEIGHT = 89.64

# repair may take SLVT cells on the paths that miss 909 ps
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
