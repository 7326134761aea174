# speed grade 1100, read over the top's own settings

# the release's outline, whatever the grade's netlist adds
export CORE_HEIGHT = 235.44

# repair may take SLVT cells on the paths that miss 909 ps
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
