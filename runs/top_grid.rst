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

Every figure in this document up to the section Memory move and supply pins
was taken with each memory's power counted twice: the limits then added the
specification's memory estimates on top of the memories' own Liberty power,
so a partition drew 122.1 mW in its sign-off (runs p6 to p8). Counted once,
a partition draws 90.6 mW on p8 (Runs, section Memory power counted once).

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

Sign-off's map against the study
--------------------------------

Sign-off's power and ir checks on run t16 (``--only power,ir``), with each
partition drawing the 122.11 mW of its own sign-off run p7, give 4.05%
(28.4 mV) on VDD and 3.29% (23.0 mV) on VSS. The study predicted 1.46% and
2.13% for the same power. The worst node of each rail is a partition's own
node, u_part0 at (83.4, 45.2) um for VDD and u_part1 at (254.1, 44.8) um for
VSS, and the gap comes from where the partitions' current enters the grid,
not from the grid.

.. figure:: ir_t16_VDD.png

   Run t16, sign-off's VDD files. Left, the drop at every supply pin, worst
   pin in each 5.4 x 2.7 um cell, with the rail's bumps (magenta) and the
   partitions (black). Right, the current that each partition passes into
   the top's M7, summed over 5.4 um squares.

.. figure:: ir_t16_VSS.png

   Run t16, sign-off's VSS files, drawn in the same way.

Where the partitions' current enters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The solver that sign-off runs (OpenROAD's analyze_power_grid) gives each
supply pin of an instance a single node, joins it to the centre of every
shape of the pin and draws the instance's current there. The partition's
abstract has one VDD pin and one VSS pin, each made of the 33 M6 straps of
its net, and every strap is one rectangle across the partition's width. Each
partition's 174 mA therefore enters the top's grid along one column at its
middle, x = 83.4 um in the west pair and 254.1 um in the east pair. Sign-off's
VDD current file shows this in u_part0. The 33 strap centres carry 3.1 to
10.4 mA each, 174.4 mA in all, into the 2.3 to 3.1 um of 0.288 um M6 that
lead to the nearest M7 straps, and that M6 alone drops about 7.7 mV. The
mesh above the column carries the rest of the 28.4 mV.

The study used the layout tool's solver, which spreads a block's current
evenly over all nodes of its pin shapes. Its setup was run again on t16 with
the instance powers of sign-off's run, sign-off's resistances and the bumps
of the sign-off configuration. Its feed points stand for 5 um of strap each,
where sign-off feeds a 2 um square, and that is the only input in which the
first two rows below differ.

================================================  =========  =========
Solver and partition model, on t16                VDD drop   VSS drop
================================================  =========  =========
Sign-off, run t16                                 4.05%      3.29%
Sign-off's solver, study setup                    3.89%      3.16%
Layout tool's solver, study setup                 1.81%      2.02%
Sign-off's solver, current even over the straps   1.45%      1.91%
================================================  =========  =========

The last row uses the abstract with one pin for each piece of strap,
described below. Its 1.45% and 1.91% are close to the study's 1.46% and
2.13%, which were solved on the placement of t10. The drops at the same nodes
follow. A solver model's figure is the worst node of the nearest 2 um cell
that holds one, and "none" means that sign-off's file has no node there,
because that run sees a partition as one node.

===============================  ====  =====  ====  ====  =============
Node, rail, x and y (um)         t16   Rerun  Even  Map   Map, sign-off
===============================  ====  =====  ====  ====  =============
u_part0 node, VDD (83.4, 45.2)   28.4  27.2   6.3   6.4   7.5
u_part1 edge, VDD (257.1, 2.0)   none  18.6   9.7   17.0  19.6
Band, VDD (69.6, 132.6)          11.2  10.5   10.2  9.8   10.3
u_part1 node, VSS (254.1, 44.8)  23.0  22.1   2.9   2.6   2.5
Die corner, VSS (336.3, 4.3)     none  1.8    13.4  29.9  30.2
Band, VSS (252.4, 94.5)          11.6  10.7   6.5   5.5   5.9
===============================  ====  =====  ====  ====  =============

The columns are sign-off on t16, sign-off's solver with the study setup, the
same with the current even over the straps, the same with the current of
the partition's own map, and sign-off with the map abstract. All figures are
in mV.

.. figure:: ir_t16_line.png

   VDD drop along lines through sign-off's worst node, the columns x = 80 to
   86 um (left) and the row y = 45.2 um (right). The lines are the worst node
   in each 2 um of the solver runs on t16, the black points sign-off's own
   pins in run t16, and the dashed line the top's 1.9%.

.. figure:: ir_study_VDD.png

   The study's model on t16, VDD, solved by sign-off's solver with one pin
   for each piece of strap, drawn as above.

Cutting the partition's supply straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A script (since replaced, see below) read the written abstract and cut
every supply strap between the top's M7 straps of its net, so that each
piece holds one M7 crossing in both of the partition's placements (the west
pair unmirrored in x, the east pair mirrored). With the top's M7 at a pitch
of 5.4 um (VSS at x = 2.0 um, VDD at 4.7 um) and the partitions' left edges
at 0 and 170.76 um, each strap gives 30 pieces, 990 for each net.

Pieces that stay in one pin are still one node in the solver, now joined to
all 990 piece centres. That node acts as an ideal plate across the
partition, and the current goes to the pieces nearest the bumps. Sign-off
passes such an abstract at 1.45% and 1.15%, although the current that enters
over each region of the partition has nothing to do with the partition's
own map. The script therefore writes every piece as a pin of its own (VDD,
VDD_1, VDD_2 and so on), since the solver splits an instance's current evenly
over its supply pins. Given the partition's sign-off current files with
``--current``, it sums the current of the M5 to M6 vias under each piece and
gives each piece pins in proportion, 4,000 for each net by default (43.6 uA
a pin and at least one a piece, 4,037 VDD and 4,140 VSS pins for p7).

The partition's map puts 69% of its current into the third of its area
farthest from the band, where its nine memories sit. In run p7, 87.4 of its
122.1 mW is macro power. The table gives the share of u_part0's VDD current
that enters the top's M7 over each third of its height, and the largest
error over twelve regions (three rows, four columns) against the map.

==================================  ======  ======  ======  =============
Model of u_part0 in the top         Memory  Middle  Band    Largest error
==================================  ======  ======  ======  =============
Partition's map, run p7             68.7%   20.0%   11.3%
Sign-off t16, one node a partition  24.3%   29.9%   45.8%   20.6 points
Straps cut, one pin                 28.5%   45.4%   26.0%   17.4 points
One pin for each piece              33.3%   33.3%   33.3%   13.2 points
Pins in proportion to the map       68.5%   20.1%   11.4%   2.6 points
==================================  ======  ======  ======  =============

VSS gives the same picture (largest errors 33.0, 21.9, 15.0 and 3.7
points). Both cut abstracts were run through sign-off's power and ir checks
on t16. For the map abstract the DEF of t16 had its supply nets joined to
the new pins, as the flow's global connection does once its pin pattern
takes them.

===========================  ========  ========  ====================  =====================
Abstract in sign-off on t16  VDD drop  VSS drop  VDD worst node (um)   VSS worst node (um)
===========================  ========  ========  ====================  =====================
As written                   4.05%     3.29%     u_part0 (83.4, 45.2)  u_part1 (254.1, 44.8)
Straps cut, one pin          1.45%     1.15%     band (69.6, 132.6)    band (97.2, 148.5)
Pins by the map              2.80%     4.32%     u_part1 (257.1, 2.0)  u_part1 (336.3, 4.3)
===========================  ========  ========  ====================  =====================

.. figure:: ir_map_VSS.png

   Sign-off's solver on t16 with the map abstract, VSS, drawn as above.

What the map shows
~~~~~~~~~~~~~~~~~~

Once the partitions draw their current where their cells and memories draw
it, the drop moves to the die's south and north edges. The memory rows of
the four partitions run along those edges, up to y = 35 um from them, which
is where the first and last bump rows stand. Every die corner holds a
partition's u_pos_x memory, and every corner bump is a VDD bump, so the
nearest VSS bump lies 77 um from each corner. VSS drops 4.3% there. VDD's
worst node lies on the south edge under u_part1, between the VDD bumps at
x = 218.8 and 318.8 um, at 2.8%. With the resistance of M8, M9 and their vias
set to a hundredth, the VSS drop of the map model falls from 4.28% to 0.80%,
so almost all of it is in the M8 and M9 paths from the bumps to the memory
rows. The study's even spread gave these rows half the current that they
draw.

The band's worst VDD node, at the west end of the rows between the
attribute memories, reads 9.8 to 11.2 mV in every model. A VSS bump stands
over it and the nearest VDD bumps are 50 um away. The cells there draw
about as much per area as elsewhere in the band, and no grid change below
moves it by more than 0.3 mV.

Grid changes
~~~~~~~~~~~~

Each change below was solved for both rails on t16 with the map abstract,
by the layout tool's solver that the study used. The best combination was
also solved by sign-off's solver. The bump pitch of 50 um and the partition's
grid are held. The last row is not a grid change and is there for
comparison.

=======================================================  ========  ========
Change to the top's grid or bumps                        VDD drop  VSS drop
=======================================================  ========  ========
None (grid of t16)                                       2.41%     4.09%
Landing plate of the bump's net on M9 under every pad    2.32%     3.95%
Second M7 straps within 60 um of the die's sides         2.36%     3.51%
Second M7 straps over the memory rows, whole width       2.19%     3.68%
Plates and side straps                                   2.27%     3.39%
None, sign-off's solver                                  2.43%     4.28%
Plates and side straps, sign-off's solver                2.25%     3.44%
Bumps of the east column swapped between the nets        5.41%     3.77%
Array moved 6 um west, the furthest the pads allow       2.47%     4.40%
Array moved 13 um south                                  3.23%     4.99%
Staggered array of six rows at 43.3 um                   4.13%     5.74%
Partition's memories at its port edge (map turned over)  1.87%     1.56%
=======================================================  ========  ========

The side straps stand between the existing M7 straps, one beside each strap of
both nets, over the whole die height within 60 um of its west and east sides,
as the two stripe lines below build them. They take about 29% of the free M7
tracks there and leave about 1,000 tracks in the 120 um for the 331 south and
290 north stream pins that lie in them. Wider M7 is not allowed (the layer's
widths stop at 0.544 um). The straps over the whole width of the memory rows,
35 um deep, would cross all the stream pins and are an upper bound. The plates
cut the other net's M9 straps 1 um clear of each pad and join the plate to
every M8 strap of its net under the pad. Recolouring the array hands the
starved corners to the other net, because a 7 x 5 checkerboard gives all four
corners one net, and moving it takes a bump row away from one of the memory
rows. The staggered array fails because its short rows leave two corners 90 um
from the nearest VSS bump. With the study's even spread instead of the map,
the layout tool's solver gives 1.81% and 2.02% without changes and 1.80% and
1.78% with the side straps alone.

No change within the top's grid and the 50 um bumps brings the map model
to 1.9%. The best, plates and side straps, leaves VDD at 2.3% and VSS at
3.4%, which with the partition's 0.38% is 4.7% at 1.25 times the power
against the specification's 3%. The only change solved that meets 1.9% on
both rails is outside the grid. It is the partition with its memories at the
port edge instead of the far edge, estimated by turning the partition's
current map over. The Columbine-HB design specification places the memories
on the edge away from the band (Partition outline), so this change needs the
same review as any change to the architecture.

Sign-off of the top should read the map abstract, so that its figure is the
one the grid must meet. The figures above were taken with a script that cut
the pins in the written LEF from a sign-off run's current files, with one
pin a piece (up to 4,115 pins a net). That script was replaced by the
partition's own supply-pin stage, which cuts the same pieces in the
partition's database, groups them into 48 pins a net by the flow's own
current map, and writes every view after it (Columbine-HB design
specification, section Layers and bus crossing). The top's global connection
takes the new pins (pin pattern ``^VDD(_[0-9]+)?$`` and ``^VSS(_[0-9]+)?$``).

The side straps take 0.6 points off VSS for two lines of the grid script,
and are worth adding as margin once the floorplan or the split has changed.
The plates take 0.1 points more and cost M9 under every pad, and the grid
generator has no command for them, so they are not worth it.

::

  add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -offset 3.35 -number_of_straps 11
  add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -offset 278.75 -number_of_straps 11

Three things have not been run. The top flow has not been run with the cut
abstract, so pdngen's V6 vias on the narrow pins of the map abstract, the
router and sign-off's macros and lvs checks on pins named VDD_1 and so on are
untested. The plates and side straps have not been through the DRC deck, and
the side straps were built only on the floorplan of the top, where they land
where intended. No flat solve of the top with the partitions' own grids was
made, which would show how much current the partitions' M5 straps move between
rows. The map model leaves that sharing out. For each net the partition's M5
straps have about a sixth of the vertical conductance of the top's M7 and M9,
so the sharing is small and the map model's figures are somewhat high.

Memory move and supply pins
---------------------------

Before the partition's floorplan was changed, sign-off's power and ir
checks were run on t19 with the memories counted once (90.6 mW a partition)
and p8's current files turned over about the partition's horizontal centre
line, as if its memories stood on the port edge, with the abstract cut into
one pin a strap piece in proportion to that current (Runs, section The
memory move checked by sign-off). The top then read 1.41% on VDD and 1.23%
on VSS, within its 1.9%, so the side M7 straps were not added.

The partition now stands its memories on the port edge (run p10) and makes
its own supply pins after routing. Its current map, a static power analysis
of the routed layout at the workload's activity in 4 x 3 regions, puts 68.5
of its 123.6 mA in the row of regions on the port edge, 34.2 mA in the middle
row and 20.9 mA in the far row. Each net's 990 strap pieces are grouped into
48 pins in proportion to those currents, and sign-off feeds the partition's
current at the pieces' centres, split evenly over the pins.

Sign-off's ir on t20 with this abstract (`--only power,ir`, the whole run
having stopped at the machine's memory limit) passed: 1.15% on VDD (8.03 mV
at a clock buffer in the band at (239.6, 94.8) um) and 1.25% on VSS (8.77 mV at
(133.8, 151.7) um), each partition drawing 90.48 mW. With the partition's own
0.29% and 0.32% the two levels come to 1.44% and 1.57%, within 2.4%.

The current that the top's analysis passes through the M6 to M7 vias over a
partition, summed by region of the partition's map
(``flow/checks/injected_current.py`` on t20's current files), against the
map's share:

=========  ===========================  ===========================
Instance   VDD, largest difference      VSS, largest difference
=========  ===========================  ===========================
u_part0    8.4 points (region 4)        7.2 points
u_part1    9.9 points                   not read
=========  ===========================  ===========================

The vias over u_part0 carry 192.7 mA of VDD against the map's 123.6 mA,
since the top's own current also passes through the partition's straps, so
the vias' shares are the current that enters and leaves there, not the pins'
alone. With the old one-pin abstract on t19 the same script found 19.3 and
30.6 points, all of the partition's current entering through the middle
column.

One supply pin a net (p13, t27)
-------------------------------

Since run p13 each partition has one supply pin a net, holding all 990
strap pieces of the net, because sign-off's lvs at the top did not fit the
machine with more (Runs, section Partition pins and sign-off memory). The
strap metal and the top's vias are unchanged.

Sign-off's ir on t27, in its whole run: 1.24% on VDD and 1.21% on VSS, each partition drawing
90.65 mW (p13). With the partition's own 0.41% and 0.39% the two levels
come to 1.65% and 1.60%, against 2.4%. On t25, with 48 pins a net, it read 1.42%
and 1.22%.

The same comparison as above, of the current that the top's M6 to M7 vias
pass over each partition by region of its map, against the map's share
(``flow/checks/injected_current.py`` on the current files of each run):

=========  ==================  ==================  ==================  ==================
Instance   48 pins, VDD (t25)  48 pins, VSS (t25)  1 pin, VDD (t27)    1 pin, VSS (t27)
=========  ==================  ==================  ==================  ==================
u_part0    8.3 points          7.1 points          15.9 points         12.9 points
u_part1    9.8 points          6.7 points          16.5 points         13.9 points
u_part2    8.5 points          8.0 points          16.3 points         15.0 points
u_part3    10.0 points         7.8 points          14.9 points         16.5 points
=========  ==================  ==================  ==================  ==================

(The figures for t25 were read again from its current files for this
table; the earlier table above was read on t20.) With one pin a net the map
no longer decides where each partition's current enters the top's grid:
over u_part0 the vias of the port edge's middle regions (8 and 10, 28.6% of
the map's current) pass 2.9% of it, and those of the middle row's regions
4 and 6 pass 43.8% against the map's 13.9%. The vias also carry the top's
own current where it crosses the partition's straps (134.3 mA against the
map's 123.9 mA over u_part0). The drop at the top is therefore an estimate
of the top's grid under a partition current that is placed by sign-off's
model of a pin, not by the partition's layout; the partition's own drop is
judged at its own level from its pins, and the two add up within the
limits on both runs.
