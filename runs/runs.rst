Runs
====

Each row is a run that reached the stage named. Slacks are clk_core's at SS
unless stated, hold is the worst at FF, and area is standard-cell area.

============================  ========  ===============  ===========  =========  =========  ========  ===  ============
Run                           Commit    Level, stage     WNS          TNS        Hold       Overflow  DRC  Area or cells
============================  ========  ===============  ===========  =========  =========  ========  ===  ============
trial synthesis               5d9b8e4   port, synthesis  -199 ps      -          -          -         -    21,343 cells
trial synthesis               5d9b8e4   top, synthesis   -139 ps      -          -          -         -    23,345 cells
first placement               1cb5a89   port, placed     +73.1 ps     0          +7.6 ps    -         -    24,912 cells
first placement               1cb5a89   top, placed      -250.4 ps    -25.56 ns  -          -         -    57.3% util
table rework                  f93c545   top, placed      -50.3 ps     -0.07 ns   +27.4 ps   -         -    30,594 cells
partition to GDS              35b5b7d   port, routed     +66.5 ps     0          +7.3 ps    0         0    26,368 cells
port2                         a9c5b12   port, routed     +42.7 ps     0          +4.8 ps    0         0    5,313 um2
port3                         ed29d4d   port, routed     +59.8 ps     0          +5.2 ps    0         0    -
top run 1                     9a170aa   top, routed      -114.5 ps    -0.90 ns   +6.3 ps    0         0    65,026 cells
top run 2                     9a170aa   top, routed      -137.7 ps    -3.23 ns   -0.6 ps    0         0    48,388 cells
top4, first pass              33a5508   top, repaired    +57.7 ps     0          +11.3 ps   0         0    42,615 cells
top4                          5b3a15f   top, repaired    +36.8 ps     0          +12.2 ps   0         0    44,037 cells
port_whole1 (sign-off)        a1ded56   port, final      +66.7 ps     0          +4.4 ps    -         -    SIGNOFF PASS
top5                          2f67868   top, repaired    +55.3 ps     0          +13.1 ps   0         0    42,831 cells
top_whole2 (sign-off)         2f67868   top, final       +61.2 ps     0          +12.7 ps   -         -    SIGNOFF FAIL
top5_exc2 (exceptions only)   5a223f9   top, final       -            -          -          -         -    24 exceptions
top6                          f3e02f6   top, repaired    +45.2 ps     0          +12.5 ps   9 edges   0    38,596 cells
release1 (stopped)            e86ef0c   top, final       -            -          -          -         -    equiv fails
release2, partition           4be7b1e   port, final      +66.7 ps     0          +4.4 ps    -         -    SIGNOFF PASS
release2, top                 4be7b1e   top, final       +59.3 ps     0          -10.0 ps   6 edges   0    SIGNOFF FAIL
top8                          f7236d7   top, repaired    +51.5 ps     0          +17.3 ps   6 edges   0    38,607 cells
ci5 (function checks)         1cc2670   top, RTL         -            -          -          -         -    29 of 30 mutants
release5, partition           75ca533   port, final      +66.7 ps     0          +4.4 ps    -         -    SIGNOFF PASS
release5, top                 75ca533   top, final       +59.3 ps     0          +18.3 ps   6 edges   0    SIGNOFF PASS
eco1 trial 1                  a7426ac   ECO, final       +41.0 ps     0          +17.1 ps   -         0    41 cells added
eco1 trial 2                  42e18f0   ECO, final       +43.4 ps     0          +17.3 ps   -         0    equiv fails
eco1 trial 3                  043f2c0   ECO, final       +43.5 ps     0          +17.2 ps   -         0    106 nets rerouted
release8, partition           e0d2127   port, final      +66.7 ps     0          +4.4 ps    -         -    SIGNOFF PASS
release8, top                 e0d2127   top, final       +59.3 ps     0          +18.3 ps   6 edges   0    SIGNOFF PASS
release8, ECO'd top           e0d2127   ECO, final       +58.2 ps     0          +18.2 ps   -         0    SIGNOFF PASS
ci8 (CI)                      e0d2127   all, CI          -            -          -          -         -    15 of 15 steps
ci9 (CI)                      5d56271   all, CI          -            -          -          -         -    15 of 15 steps
first909, partition (909 ps)   4e6ca4d   port, final      -30.0 ps     -1.38 ns   -          -         -    release8 layout
first909, ECO'd top (909 ps)   4e6ca4d   top, final       -46.9 ps     -1.46 ns   -          -         -    release8 layout
first909, flat (909 ps)        4e6ca4d   flat, final      -46.9 ps     -6.83 ns   -          -         -    504 endpoints
grade 1100 trial 1, port       5151aa2   port, routed     +39.4 ps     0          +6.0 ps    -         0    26,530 cells
grade 1100 trial 1, top        5151aa2   top, repaired    +55.6 ps     0          +19.8 ps   -         0    39,700 cells
dev port_1100 (sign-off)       5151aa2   port, final      +62.2 ps     0          +5.5 ps    -         -    27 pass, record
release9, partition           9550031   port, final      +66.7 ps     0          +4.4 ps    -         -    SIGNOFF PASS
release9, top                 9550031   top, final       +59.3 ps     0          +18.3 ps   6 edges   0    SIGNOFF PASS
release9, ECO'd top           9550031   ECO, final       +58.2 ps     0          +18.2 ps   -         0    SIGNOFF PASS
release9, port_1100           9550031   port, final      +62.2 ps     0          +5.5 ps    -         -    SIGNOFF PASS
release9, top_1100            9550031   top, final       +60.2 ps     0          +17.7 ps   -         0    SIGNOFF PASS
ci13 (CI)                     ad37447   all, CI          -            -          -          -         -    21 of 21 steps
ci14 (CI)                     5dd5df5   all, CI          -            -          -          -         -    21 of 21, 784 s
revb port, gates only         8328c24   port, final      +62.7 ps     0          +4.0 ps    -         -    5.085 mW
revb port trials t3 to t7     8328c24   port, final      +41.9 ps     0          +12.8 ps   -         -    5,158.0 um2 best
revb top trials c to f        8328c24   top, final       +55.5 ps     0          +13.9 ps   -         0    6,881.8 um2 best
dev port_revb (sign-off)      8328c24   port, final      +56.2 ps     0          +13.3 ps   -         -    area goal, record
dev top_revb (sign-off)       8328c24   top, final       +61.0 ps     0          +15.9 ps   -         -    levels, record
ci15 (CI)                     8328c24   all, CI          -            -          -          -         -    26 of 26, 1,428 s
release10, port_revb          8328c24   port, final      +63.3 ps     0          +12.9 ps   -         -    SIGNOFF OPEN
release10, port_1100          8328c24   port, final      +62.2 ps     0          +5.5 ps    -         -    SIGNOFF PASS
release10, top_1100           8328c24   top, final       +60.2 ps     0          +17.7 ps   -         0    SIGNOFF PASS
release10, top_revb           43106ac   top, final       +68.3 ps     0          +14.7 ps   -         0    SIGNOFF OPEN
ci16 (CI)                     b41d8f8   all, CI          -            -          -          -         -    26 of 26, 693 s
dev1, port_revb (mends)       71465d5   port, final      +62.2 ps     0          +11.6 ps   -         -    area goal
dev1, top_revb (mends)        71465d5   top, final       +65.1 ps     0          +13.5 ps   -         0    record, goals
dev1, top_1100 (mends)        71465d5   top, final       +54.2 ps     0          +17.6 ps   -         -    chain 32 fixed
ci17 (CI)                     27f8c88   all, CI          -            -          -          -         -    27 of 28, 1,824 s
release11, port_1100          27f8c88   port, final      +52.7 ps     0          +5.5 ps    -         -    SIGNOFF PASS
release11, port_revb          27f8c88   port, final      +62.2 ps     0          +11.6 ps   -         -    SIGNOFF OPEN
release11, top_1100           27f8c88   top, final       +59.9 ps     0          +13.9 ps   -         0    SIGNOFF PASS
release11, top_revb           27f8c88   top, final       +65.1 ps     0          +13.5 ps   -         0    SIGNOFF OPEN
ci18 (CI)                     2a543c0   all, CI          -            -          -          -         -    28 of 28, 1,149 s
revb port trials A to F       c47828a   port, final      +31.5 ps     0          +5.2 ps    -         -    5,059.4 um2 (E)
dev2, port_revb (sign-off)    5fe98ca   port, final      +45.0 ps     0          +4.6 ps    -         -    goals, record
revb top trials T1 to T6      5fe98ca   top, final       +53.5 ps     0          +5.5 ps    -         -    6,670.4 um2 (T1)
ci20 (CI)                     6ab2452   all, CI          -            -          -          -         -    28 of 28, 1,770 s
release12, port_1100          6ab2452   port, final      +52.7 ps     0          +5.5 ps    -         -    SIGNOFF PASS
release12, port_revb          6ab2452   port, final      +45.0 ps     0          +4.6 ps    -         -    SIGNOFF PASS
release12, top_1100           6ab2452   top, final       +59.9 ps     0          +13.9 ps   -         0    SIGNOFF PASS
release12, top_revb           6ab2452   top, final       +62.6 ps     0          -0.4 ps    -         0    SIGNOFF FAIL
release13, port_1100          d45ffb4   port, final      +52.7 ps     0          +5.5 ps    -         -    SIGNOFF PASS
release13, port_revb          d45ffb4   port, final      +45.0 ps     0          +4.6 ps    -         -    SIGNOFF PASS
release13, top_1100           d45ffb4   top, final       +59.9 ps     0          +13.9 ps   -         0    SIGNOFF PASS
release13, top_revb           d45ffb4   top, final       +62.6 ps     0          +5.1 ps    -         0    SIGNOFF OPEN
synth-effort, top_revb        845c16b   top, synthesis   -79 ps       -          -          -         -    30,559 cells, same
ci21 (CI)                     18ba2c5   all, CI          -            -          -          -         -    28 of 28, 949 s
ci23 (CI)                     99b006a   all, CI          -            -          -          -         -    8 of 28, 915 s
ci24 (CI)                     8ef6954   all, CI          -            -          -          -         -    28 of 28, 986 s
ci25 (CI)                     7f9c2d1   all, CI          -            -          -          -         -    28 of 28, 1,075 s
mutants-before, port_revb     7f9c2d1   port, RTL        -            -          -          -         -    mutants 29/30, 17/20
locks1, port_revb             1b70450   port, RTL        -            -          -          -         -    mutants 29/30, 19/20
locks1, port_1100             1b70450   port, RTL        -            -          -          -         -    mutants 29/30, 19/20
locks2, port_revb             8749478   port, RTL        -            -          -          -         -    mutants 29/30, 20/20
locks2, port_1100             8749478   port, RTL        -            -          -          -         -    mutants 29/30, 20/20
release14, port_1100          8749478   port, final      +52.7 ps     0          +5.5 ps    -         -    SIGNOFF PASS
release14, port_revb          8749478   port, final      +45.0 ps     0          +4.6 ps    -         -    SIGNOFF PASS
release14, top_1100           8749478   top, final       +59.9 ps     0          +13.9 ps   -         0    SIGNOFF PASS
release14, top_revb           8749478   top, final       +62.6 ps     0          +5.1 ps    -         0    SIGNOFF OPEN
ci26 (CI)                     4cbec20   all, CI          -            -          -          -         -    28 of 28, 1,017 s
============================  ========  ===============  ===========  =========  =========  ========  ===  ============

Records:

* *Trial synthesis of both levels*
* *First placement of both levels*
* *Partition to GDS and its first sign-off runs*
* *Top to GDS*
* *Partition sign-off*
* *Top timing closure*
* *Top sign-off*
* *Top repair cells and the scan clock*
* *Release 1.0*
* *Mutants at the top*
* *Release 1.1*
* *Functional ECO 1*
* *Release 1.2*
* *Speed grade 1100: first timing and trial 1*
* *Release 1.3*
* *Revision B: breakdown of release 1.2*
* *Revision B: trials*
* *Release 1.4*
* *RTL mends: late aging sweep, stray markers, register handshake*
* *Release 1.5*
* *Revision B: area recovery*
* *Release 1.6*
* *Bench: lock rules*
* *Release 1.7*

CI runs ``ci23`` and ``ci24`` ran ``.ci/run`` in a fresh clone under
``env -i`` with a system ``PATH`` and ``HOME`` set to an absent folder.
``ci23`` failed every synthesis, placement and early sign-off step, since
without ``FLOW_HOME`` the kit's platform files were not found; from
``8ef6954`` on the Makefile gives ``FLOW_HOME`` a default, and ``ci24``
passed, as did ``ci25`` on ``7f9c2d1`` beside a sign-off mutants run and
``ci26`` on ``4cbec20``, whose mended run list includes ``lock_rules``.
