Top to GDS
==========

The top was taken from synthesis to GDS on the RTL of commit ``f93c545``, with
the routed partitions of the buffer depth 12 merged in, by the top's stages of
commit ``9a170aa``. Two runs were made in the build root ``build/topbe``, the
second with the router's crosstalk buffering turned off.

=======  ======  ====  =================  ================  ========  ===
Stage    Cells   Util  clk_core SS setup  clk_core FF hold  Overflow  DRC
=======  ======  ====  =================  ================  ========  ===
placed   42,122  71%   -197.2 ps (ideal)  -                 -         -
clocked  43,881  72%   -225.1 ps          +3.0 ps           -         -
grouted  65,026  74%   -154.3 ps          +9.8 ps           0         -
run 1    65,026  74%   -114.5 ps          +6.3 ps           0         0
run 2    48,388  -     -137.7 ps          -0.6 ps           0         0
=======  ======  ====  =================  ================  ========  ===

Cells include the four partitions and eight SRAMs and leave out fill and taps.

The tree builder put the SRAMs and the partitions on one macro tree and
clocked the SRAMs far ahead of the registers. The SRAM clock pins are now
disconnected before the tree is built and fed afterwards by a two-buffer
branch per pair, tapped at the tree level whose arrival best matches the
registers' mean. The tree builder had also buffered the 16 lane clocks about
90 um away from their pins, so those buffers are removed and each lane pin runs
straight into its partition. With that, clk_core arrives at the partitions'
pins at about 170 ps and at the top's registers at 404 ps on average, and the
insertion across the hierarchy is 317 to 421 ps at SS (208 to 281 ps at FF),
inside 595 ps. The skew across the hierarchy reads 103.7 ps at SS with
derates and about 67 ps without, against the limit of 100 ps.

The first placement of the SRAM pairs left neighbouring pairs 14 nm apart
after snapping, which gave 884 spacing markers on M1 to M4. The pairs now
stand 150 nm apart and the router's check reports none.

In run 1, 14 of the 18 failing endpoints were quiet scan inputs of the
partitions in functional mode, worst ``u_port0/scan_in[6]`` at -114.5 ps. Each
partition now starts its chains behind three delay cells, so its view asks for
about 180 ps of setup at the pin, and the top gives those pins a 500 ps input
budget plus the wire from the east edge. That conflict between the levels is
open. Run 1 also added 18,996 buffers for crosstalk, which no limit asks for.
Turning that off (run 2) saved 16,638 cells but left about 50 functional paths
failing, down to -112 ps, in the stash ``valid_q``, the decide registers and
the write queue's address registers, and one hold path at -0.6 ps at FF.

Not run: the sign-off command on the top, the clock slew on the routed clock
pins, flat timing across the hierarchy and IR drop. The SRAM has no layout in
the kit, so it is an empty cell in the GDS. The top's cells exceed the
planned 17,000 and its ceiling of 34,000 once repair buffers are counted.
