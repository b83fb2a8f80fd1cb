Top power grid
==============

The top's grid carries the supply from the bumps down to the band's rows and
to the partitions' M6 straps. M1 and M2 follow the rows, via stacks join them
to M7, and M7, M8 and M9 form a mesh over the whole die. The bumps sit on a
50 um checkerboard, each a 25 um pad that feeds the M9 straps of its net
beneath it. On the die of 337.6 x 270.0 um that is 7 x 5 bumps, 18 for VDD
and 17 for VSS, and every corner bump is a VDD bump.

=====  ===============  ==============  ===============
Layer  Width per strap  Pitch per net   Share per rail
=====  ===============  ==============  ===============
M7     0.544 um         5.4 um          10%
M8     2.0 um           6.0 um          33%
M9     2.0 um           6.0 um          33%
=====  ===============  ==============  ===============

Sizing
------

The top's share of the static drop is 1.9% of 0.7 V, 13.3 mV, at 1.0 times
the power of the integrate workload. The grid was sized with the layout
tool's static IR solver, one rail at a time, with the sheet and via
resistances that sign-off uses (0.401 ohm a square on M7 to M9, 8.2 ohm a cut
on V6 and V7, 6.3 on V8) and the bumps laid as the sign-off configuration
lays them. Each partition draws its measured 122 mW, spread by the solver
over its M6 straps. The top's own cells draw 90 mW spread over their area and
each attribute memory 6 mW. The 90 mW is the top's power from the sign-off
run on t8 (84 mW) scaled by its cell count since.

Almost all of the drop is in M8 and M9. With their resistance set to nearly
zero the worst drop fell to 0.18% (VDD) and 0.13% (VSS), while ideal vias
took off only a tenth. The rail without corner bumps is the weaker one: on
the grid of run t8, VSS dropped 2.43% against 1.69% for VDD, and with the
checkerboard's colours swapped the two figures swapped as well.

M8 and M9 therefore take the widest straps that keep the 1.0 um that wide
metal needs between them. M7 stays at its share, because the force bus and
the pair-pipeline stream cross the partitions on it and their pins already
fill the tracks between its straps. Doubling M7 lowered VSS by 15% in the
study, but the north edge would then have room for only about 780 of its 1,027
pins.

==============================================  =========  =========
Grid (M7; M8 and M9), power                     VDD drop   VSS drop
==============================================  =========  =========
t8's grid (0.544 at 5.4; 1.6 at 5.4), parts     1.69%      2.43%
same, checkerboard colours swapped, parts       2.45%      1.60%
0.544 at 5.4; 2.0 at 5.4, parts                 1.34%      1.94%
1.088 at 5.4; 2.0 at 5.4, parts                 1.19%      1.65%
0.544 at 5.4; 1.9 at 6.0, parts                 1.53%      2.24%
0.544 at 5.4; 2.0 at 6.0, parts                 1.45%      2.12%
t8's grid, parts and top                        1.70%      2.45%
0.544 at 5.4; 2.0 at 6.0, parts and top         1.46%      2.13%
==============================================  =========  =========

Rows marked "parts" give power to the partitions and memories only, on the
floorplan of run t9. Rows marked "parts and top" add the top's own cells, on
the placement of run t10. Straps of 2.0 um at 5.4 um stand only 0.7 um apart
and are not legal; they are in the table to show the trend.

Result and open points
----------------------

The grid in the flow is the last row. VDD stays within 1.9%, but VSS drops
2.13% and misses by 0.23 points, because its nearest bumps lie about 77 um
from the die's corners against 40 um for VDD. No strap size that the layer
rules allow closes that gap. Either the corners need bumps of both rails,
or the split of the 2.4% between the levels must move towards the top (the
partition's own drop is 0.38% on run p5).

Sign-off's own IR check has not been run on this grid. It counts each
partition with the power of the partition's own passing sign-off run on the
same GDS. On run t8 no such run was there, so the top passed at 1.29% with
the partitions drawing nothing, and that figure says nothing about the grid.
The straps of 2.0 um at 1.0 um spacing have not been through the DRC deck.
