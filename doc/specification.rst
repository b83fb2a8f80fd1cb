Columbine-HB design specification
=================================

Columbine-HB is the atom home buffer of a molecular-dynamics node chip. It
keeps the position, velocity and neighbor-list reference position of 1,024
home atoms and makes one pass over them in every time step. In that pass it
takes the summed forces eight atoms at a time, updates each atom's velocity
and position in place, checks how far the atom has moved since the last
neighbor-list rebuild, and sends the updated atoms to the pair pipelines and
to the neighbor-export queue.

The block is built in ASAP7 for 1.35 GHz (740 ps) at the slow corner (SS,
0.63 V, 100 C). It consists of a top, ``columbine_hb``, and four identical
hardened partitions of 256 atoms, ``hb_partition``, placed as ``u_part0`` to
``u_part3``. The planned size is about 310,000 cells (about 70,000 in each
partition and 30,000 of the top's own) and 38 SRAM macros.

What is seen at the ports, and what the configuration words write, is
specified in the Columbine-HB interface. This page does not repeat it. It
describes how the block is built and derives the sizes and margins behind
it.

.. note::

   The areas, cell and flop counts, power and track figures on this page are
   planning estimates. They are redone from the first placement. Measured
   figures are kept in the README and in ``runs/``, not here.

Structure
---------

============  ===================  ============================================
Level         Unit                 Function
============  ===================  ============================================
top           input stage          port registers, two-entry skid, tag decode,
                                   word counter, ``in_ready``
top           attribute table      ``u_attr0`` and ``u_attr1``, one row of
                                   eight attributes for each data word
top           scale table          64 entries of 32 bits in clock-gated flops,
                                   eight lookups per cycle by atom type
top           distribution         ``frc_*`` registers beside the port edge of
                                   each partition
top           merge and output     record register, shared output buffer,
                                   a stage and a two-entry skid for each of
                                   ``pp_*`` and ``ex_*``, OR of the rebuild
                                   flags
top           control              reset synchronizer, advance root,
                                   configuration decode
top           test                 clock hub, lockup latches
partition     lane (``LANES``)     force times scale, velocity and position
                                   update, write back, displacement check
partition     memories             nine macros, see `Memories`_
============  ===================  ============================================

``LANES`` is the sizing parameter. It is 2 in the design as built. The case
``LANES = 1`` is described under `Sizing parameter`_.

Atom mapping
------------

Data word ``c`` of a pass (``c`` from 0 to 127) carries atoms ``8c`` to
``8c+7``. The word is split across the partitions so that every partition
receives two atoms of every word and all four work in step.

=====================  ========================================================
Item                   Partition ``k`` (0 to 3)
=====================  ========================================================
force slice            ``in_data[192k+191 : 192k]``
atoms                  ``8c+2k`` on lane 0, ``8c+2k+1`` on lane 1
memory word            address ``c``, lane 0 in bits 31:0, lane 1 in bits 63:32
records                ``2k`` and ``2k+1``, at ``pp_data[256k+255 : 256k]`` and
                       the same bits of ``ex_data``
=====================  ========================================================

A partition therefore holds 128 words of two atoms, 256 atoms in all. Row
``c`` of the attribute table holds the eight attributes of word ``c`` (8 x
32 = 256 bits, the width of one ``fakeram7_64x256`` row). Rows 0 to 63 are
in ``u_attr0`` and rows 64 to 127 in ``u_attr1``, so bit 6 of the word
counter selects the macro. The scale table has 64 x 32 = 2,048 flops and
eight read ports, one per atom of the word, addressed by the type field
(attribute bits 23:18). Each partition receives the two scales of its atoms
on ``frc_scale``.

Pipeline
--------

The pipeline is planned as follows. Every stage is a register loaded
through a clock gate whose enable is the registered advance signal (see
`Flow control`_).

=====  ======================================================================
Cycle  Stage
=====  ======================================================================
0      input port register, tag decode
1      attribute read, addressed from the word counter one cycle early
2      scale lookup register
3      ``frc_*`` register beside the partition's port edge
4      partition input register, position and velocity reads issued
5-7    force times scale, 32 x 32 bits signed by unsigned, in three stages,
       position and velocity data arrive
8      new velocity, velocity written back
9      new position, position written back, ``upd_pos`` register, reference
       read or written
10     record register in the top (attributes delayed by 10 cycles)
11     output buffer, ``pp_*`` and ``ex_*`` stage registers in mid-band
12     ``pp_*`` and ``ex_*`` port registers, each with a spare beside it
=====  ======================================================================

A word is loaded into the input register by the edge that completes its
handshake. Both port registers are the 13th register on their path, so a beat
is valid 13 cycles after its word on either stream. Against the limit of 16
cycles this leaves 16 - 13 = 3 cycles, which may be spent on timing fixes.
How latency is counted and reported is given in the Columbine-HB interface,
section Timing and throughput.

The displacement check runs beside the output path. The reference position
is read or written at cycle 9, the difference is formed at cycle 10, the
squares at cycles 11 and 12, and the sum is compared at cycle 13, with the
threshold carried along to the compare stage. The flags therefore arrive
after their records, and ``ex_pass_done`` waits for the last flag as well as
for the last beat on both streams.

Throughput and pass length
~~~~~~~~~~~~~~~~~~~~~~~~~~

With every handshake open, the block takes one word of eight atoms per
cycle, 8 x 1.35 GHz = 10.8 G atoms/s. A pass of 128 words occupies the force
bus for 128 cycles (94.8 ns). Its last beat follows its last word by 13
cycles, so a pass ends within 128 + 13 = 141 cycles (104.4 ns) of its first
word. The limit is 128 + 16 = 144 cycles.

Memories
--------

The block contains 2 + 4 x 9 = 38 macros. Their sizes come from the kit's
LEF views. The estimate is the power that IR analysis must allow for each
macro. Sign-off counts each macro's own Liberty power at the workload's
activity (1.345 pJ a clock edge, so the figure at full rate below) and adds
the extra power that the sign-off limits give for that macro. A partition's
memories exceed their estimates by their Liberty power alone and get nothing
added. The 64x256 gets 2.4 mW on top of its 3.6 mW, which brings it to its
estimate.

=========================  ====================  =====  ==============  ======  ========  =======  ========
Instances                  Macro                 Count  Size (um)       um2     Estimate  Liberty  um2 all
                                                                                mW        mW
=========================  ====================  =====  ==============  ======  ========  =======  ========
``u_attr0``, ``u_attr1``   fakeram7_64x256       2      33.25 x 46.80   1,556   6.0       3.6      3,112
``u_pos_*``, ``u_vel_*``   fakeregfile_128x64    24     8.36 x 33.60    281     4.0       7.3      6,742
``u_ref_*``                fakeram7_128x64       12     16.72 x 21.60   361     2.5       3.6      4,334
total                                            38                                                14,188
=========================  ====================  =====  ==============  ======  ========  =======  ========

Counted this way the macros draw about 2 x 6 + 24 x 7.3 + 12 x 3.6 = 230 mW at
full rate. A 1R1W macro has two clock pins, which is why its Liberty figure is
twice that of a single-port macro.

Each partition contains ``u_pos_x``, ``u_pos_y``, ``u_pos_z``, ``u_vel_x``,
``u_vel_y``, ``u_vel_z`` (1R1W) and ``u_ref_x``, ``u_ref_y``, ``u_ref_z``
(single port), one per axis, with two atoms per 64-bit word. That is 6 x 281
+ 3 x 361 = 2,769 um2 of macros per partition.

Every macro sits behind a wrapper, and the project provides its own
behavioural model for each, because the kit has none with these ports. A
macro's read data must hold while the macro is not enabled. In shift mode
``scan_en`` forces every macro enable off.

The access pattern is free of port conflicts by construction:

- A position or velocity word is read at cycle 4 and written at cycle 9. The
  same address is next used by the word of the following pass, at least 128
  data words later, so a read and a write of one word never overlap.
- Every data word uses its reference word once, at cycle 9. It is read for
  FORCE and LOAD_VEL and written for REBUILD and LOAD_POS. Two words never
  meet on the single port, in back-to-back passes of any tags.

Flow control
------------

The pipeline has no elasticity between stages. One advance signal, ``adv``,
moves every stage of the top and of all four partitions together, through
the clock-gate enables. It is computed at a single root in the top, and
registered once more at the input of each partition and once for the top's
own stages. All stages thus see the same value in the same cycle. About
2,000 clock gates receive these copies.

Records enter a shared output buffer, which has one read pointer for each
stream. Each stream then has a stage register in mid-band and a two-entry
skid at its port, made of the port register and a spare. The stage loads
from the buffer while it is empty or the spare is free, and moves on only
while the spare is free, so the read pointer and the buffer's read
multiplexer depend on registers alone. ``pp_ready`` and ``ex_ready`` act in
the cycle in which they arrive, on the hold enables of their port register
and spare and on the stream's valid and last flags. A refused beat stays on
the port, and the beat behind it waits in the spare.

The buffer's read multiplexer of each stream is selected by registers, not
by the pointers. A one-hot select of the four entries and the record being
written is decoded from the pointers' next values and registered once for
each 64-bit slice, and each slice of the stage loads on an enable formed
from its own copy, so no pointer or pointer compare drives all 1,024 stage
bits.

The hold multiplexer of every port register and spare is written as a module
of its own (``hb_enable_reg``), which synthesis keeps as a level of the
netlist. It is therefore the last gate before each flop, and it cannot be
merged into the data select in front of it.

The read pointers feed the advance root, which lowers ``adv`` while the
buffer cannot take every word in flight towards it. ``in_ready`` comes from
a register and is backed by the two-entry input skid.

The ready paths and the partition ports have these budgets at 740 ps:

=================================  ======================  ========
Path                               Arithmetic              Budget
=================================  ======================  ========
``pp_ready`` to its hold enables   740 - 300 - 22          418 ps
``ex_ready`` to its hold enables   740 - 370 - 22          348 ps
partition port, partition side     45% of 740              333 ps
partition port, top side           55% of 740, less 22     385 ps
=================================  ======================  ========

The ready budgets cover the route from the pin, the buffer tree to the 2,048
hold multiplexers of the port register and spare and the setup of their
flops. ``pp_ready`` enters on the north edge and crosses ``u_part2`` or
``u_part3`` on M7 to reach the band. ``ex_ready`` enters at the east end of
the band and has 70 ps less.

Sizing parameter
~~~~~~~~~~~~~~~~

With ``LANES = 1`` each partition has one lane. ``in_ready`` falls for one
cycle after every data word, while ``adv`` still moves every cycle. The lane
handles atom ``8c+2k`` in the word's own cycle and atom ``8c+2k+1`` in the
bubble, writes the position and velocity halves through the write mask of
the 1R1W macros, and writes the reference word once with both halves. The
latency is then 14 cycles, and a pass ends 268 cycles after its first word
was taken, at four atoms per cycle (Columbine-HB interface, section Sizing
parameter).

Clocks
------

==============  =============  ==========================  ==================
Clock           Port           Period                      Use
==============  =============  ==========================  ==================
``clk``         west edge      740 ps (1.35 GHz at SS)     functional mode
``scan_clk``    west edge      5 ns (200 MHz),             shift and capture
                               asynchronous to ``clk``
==============  =============  ==========================  ==================

Each clock runs on one wire to the clock hub at the centre of the band. The
hub contains the delay-locked stagger and, for each of the six shift groups,
a bypass multiplexer and a group clock multiplexer, so every group's clock
starts from the same point in every mode. The hub drives the top's tree and
the four partition clock ports. The top's tree is balanced to the insertion
delay given by the partitions' timing views. Otherwise every bit that crosses
a partition boundary would need hold buffers.

The modes and the levels of ``test_mode`` and ``scan_en`` that select them
are given in the Columbine-HB interface, section Test modes. In shift mode
each group takes its own slot of the stagger. In capture mode every group
takes ``scan_clk`` through its bypass, aligned. The stagger's select pin is
set by case analysis in capture, because the capture pulse comes only after
``scan_en`` has settled.

Shift groups
~~~~~~~~~~~~

There are six shift groups, one for each partition and two for the top's own
flops, with edges in six slots T/6 = 5,000 / 6 = 833 ps apart.

====  ===========  =========================================  ======  =====  ========
Slot  Group        Flops                                      Count   Share  Edge
====  ===========  =========================================  ======  =====  ========
0     ``u_part0``  partition                                  6,246   13.8%  0
1     top A        input side up to the record register,      10,106  22.3%  833 ps
                   chain heads and tails of ``u_part0`` and
                   ``u_part1``
2     ``u_part1``  partition                                  6,246   13.8%  1,667 ps
3     ``u_part2``  partition                                  6,246   13.8%  2,500 ps
4     top B        output buffer and stream ports, chain      10,287  22.7%  3,333 ps
                   heads and tails of ``u_part2`` and
                   ``u_part3``
5     ``u_part3``  partition                                  6,246   13.8%  4,167 ps
====  ===========  =========================================  ======  =====  ========

The counts are those of the synthesized netlists, 45,377 scan flops in all.
The stagger loop's 30 flops and the reset synchronizer's two are not scan
flops. No group may clock more than a quarter of the scan flops. A single top
group would hold 20,393 / 45,377 = 45%, which is why the top is split. If the
top grows past half of all scan flops, each half exceeds a quarter again, and
the top must take a third group with slots at T/7.

The top's flops are split between the two groups by count, not strictly by
the band's halves. The stage and spare of the pair-pipeline stream add 2,052
flops to the output side, and with the whole output side and the north
distribution registers in top B that group would clock 26% of the scan
flops. Top A therefore takes every unit of the input side (input stage, slot
registers, attribute and scale tables, attribute delay), the distribution
registers of all four partitions and the record register. The input side
sits in the band's south half, and the distribution and record registers
lie near its middle. Top B takes the output buffer, the stage and skid of
both streams, the pass status and the advance root. Every unit, and each
stream's stage and skid, stays whole in one group, and the group of a flop
is set by the hub clock (``clk_top_a`` or ``clk_top_b``) that its unit
receives in the RTL.

Scan chains
~~~~~~~~~~~

There are 32 top-level chains (``scan_in[31:0]``, ``scan_out[31:0]``) and six
segments in each partition (``scan_in[5:0]``, ``scan_out[5:0]``). Every
top-level chain starts and ends at functional flops of the top, and the test
unit adds no head or tail flops of its own. A chain either runs from
``scan_in`` through flops of top A or top B, one segment of an adjacent
partition and more flops of the same top group to ``scan_out``, or stays
inside one top group. With the estimated counts the 24 partition segments hold 7,000 / 6 =
1,167 flops each and the mean chain is 46,000 / 32 = 1,438 flops, so each
chain through a partition takes about 271 top flops, and the eight chains of
top flops alone take the other 18,000 - 24 x 271 = 11,500 (1,438 each). The
counts of chains and segments are confirmed from the first synthesis so that
every chain lies within 5% of the mean.

Scan flops are SDFHx1 class cells, which have no asynchronous reset, so every
reset in the RTL is synchronous. Clock gates are ICGx class cells behind a
wrapper, with ``scan_en`` on the test enable.

A crossing between groups spans one slot. Where the capturing group's slot
is later than the launching group's, a lockup latch is inserted. It is
clocked by the launching group's clock and is transparent while that clock
is low.

======================  ==============  ============
Crossing                Slots           Lockup latch
======================  ==============  ============
``u_part0`` to top A    0 to 1          yes
top A to ``u_part1``    1 to 2          yes
``u_part2`` to top B    3 to 4          yes
top B to ``u_part3``    4 to 5          yes
top A to ``u_part0``    1 to 0          no
``u_part1`` to top A    2 to 1          no
top B to ``u_part2``    4 to 3          no
``u_part3`` to top B    5 to 4          no
======================  ==============  ============

Before skew and cell delays, the margins at T = 5 ns are:

===========================  ===============================  ================================
Crossing                     Hold                             Setup
===========================  ===============================  ================================
later capture, with latch    2,500 - 833 = 1,667 ps           5,000 - 2,500 + 833 = 3,333 ps
earlier capture, no latch    833 ps                           5,000 - 833 = 4,167 ps
===========================  ===============================  ================================

The scan port registers, the first and last flop of each chain, sit in top
A (slot 1) and top B (slot 4), 2.5 ns apart. The top's sign-off
configuration lists them as timing offsets for that reason. An offset holds
in every mode, so sign-off's clocks check leaves these registers out of its
port register window in functional mode too, although they are functional
registers on timed ports (the output register that drives ``pp_data[1]``,
for example). The project's port window check holds them to that window
instead: in functional mode each must be clocked within 37 ps (5% of the
period) of the mean clock arrival at the top's registers, at SS, TT and FF.

Stagger
~~~~~~~

Fixed delay chains cannot space the slots at both corners, because cell
delays at FF are about half those at SS (HB4xp67 rises in about 88 ps at SS
and 45 ps at FF). Chains cut for T/6 at SS would bunch the FF edges into the
first half of the period. The stagger is therefore delay-locked.

Six delay units of matched inverter pairs are connected in series. The line's
input is driven from ``scan_clk`` by one clock buffer
(``u_hub.u_line_root``), and slot ``k`` takes the output of unit ``k``, so
slot 0 takes the line's input. Each unit has a fixed part of 14 pairs and six
binary-weighted sections of 1 to 32 pairs. A coarse setting of 6 bits, shared
by all six units, selects the sections, so one coarse step moves the total
delay by six pairs. A fine setting ``f`` of 0 to 5 adds one extra pair to
``f`` of the units, spread so that slot ``k`` receives the whole number of
them nearest to ``f`` x ``k``/6. One fine step moves the total delay by one
pair.

A phase detector samples the output of unit 6 on the next edge at the line's
input. The sample passes a two-flop synchronizer, and this input is a listed
asynchronous path. The loop takes coarse steps until the detector first
reverses, then fine steps. It moves the tap once every six ``scan_clk``
cycles, because a change needs one period to pass the line and three edges to
pass the detector. Stepping faster would make it dither by more than one
step.

The loop moves the tap only in the calibration window, while every group
runs on the bypass, and holds it while the groups shift, so the staggered
clocks never glitch. The window is defined in the Columbine-HB interface,
section Stagger calibration.

The stagger target is slot ``k`` at ``k`` x T/6 from the edge of
``u_part0``, within 10% of T/6 (83 ps), at SS and at FF, and a high time of
45 to 55% of the period at the root of each group. Once the loop has locked,
slot ``k`` carries the errors of ``k`` units, so every unit must be within
83 / 5 = 16.7 ps of T/6 for slot 5 to meet the target. This bounds the tap
step at SS, where a step is longest, before the skew between the groups'
trees is counted.

Start tap
^^^^^^^^^

The phase detector sees only the total delay ``D`` of the six units modulo
the period. Its sample reads high when ``D`` modulo T lies between 0.5T and T (too short, so the tap
grows) and low when it lies between 0 and 0.5T (too long, so the tap
shrinks). From any start with ``D`` between 0.5T and 1.5T the only balance
point is ``D`` = T. Outside that range the loop goes wrong:

- From the shortest tap (``D`` below 0.5T) it shrinks the tap and stays at
  the shortest setting.
- From a long tap (``D`` above 1.5T) it grows the tap towards ``D`` = 2T.
  Each unit then delays T/3, slots 1 and 4 coincide, and top A and top B,
  20,393 / 45,377 = 45% of the scan flops, shift on the same edge.
  Slots 0 and 3, and slots 2 and 5, coincide as well, with 30% each.

The hub therefore loads a defined start tap at the beginning of every
calibration. Its total delay must lie between 0.5T and 1.5T at every corner.
Because the delay of a tap at SS is about twice its delay at FF, one tap
meets this at both corners, at about 0.7T at FF and 1.4T at SS. Such a tap
exists only while the ratio of SS to FF delay stays below 3. A directed
simulation of the loop, with delay models for the SS and FF stage delays,
must lock from the start tap to T at both corners.

The figures below come from the stagger simulation (delay models taken from
the Liberty of each corner, with pin loads only) and from the project's
stagger script on the top's clock-tree database (placement-estimated wires).
The second column is the better estimate. Both are estimates until the
script runs on the routed top.

=============================  ===================  =========================
Item                           Stagger simulation   Clock-tree database
=============================  ===================  =========================
start tap                      coarse 15, fine 0    coarse 15, fine 0
start line delay at SS         1.19T                1.095T
start line delay at FF         0.56T                0.521T
tap for a line of T at SS      coarse 11, fine 5    coarse 11, fine 2
tap for a line of T at FF      coarse 52, fine 4    coarse 54, fine 5
worst slot error at SS         +10.1 ps             +87.1 ps
worst slot error at FF         +9.5 ps              +39.7 ps
=============================  ===================  =========================

The start tap is a parameter of the clock hub. Sign-off times shift mode at
each corner with the tap that the loop locks to there, set by case analysis
and computed by the stagger script from the layout's delays.

Once locked, the loop steps between the two taps on either side of T, and
the window ends on whichever its last step reached. In the stagger
simulation it ends at SS on coarse 11, fine 5 (-1.4 ps from T, against -23.0
and +20.2 ps on the taps beside it), which is the nearer tap. At FF it ends
on coarse 52, fine 5 (+8.5 ps), where coarse 52, fine 4 is -2.0 ps, so the
window does not always end on the nearer tap. The cost is at most one fine
step of line delay (21.6 ps at SS and 10.5 ps at FF).

The phase detector and the whole loop are clocked from the line's input,
because any delay between the line's input and the detector's clock moves
the lock point by that amount. The layout must keep this net out of the
clock tree, so the root buffer drives the loop's 30 flops, unit 1 and the
bypass multiplexer of ``u_part0`` directly. On the first clock-tree
database, where the detector was clocked from a leaf of the tree, its clock
came about 400 ps after the line's input.

Changing scan_en
~~~~~~~~~~~~~~~~

The rule is given in the Columbine-HB interface, section Rules for scan_en.
``scan_en`` switches the group multiplexers between the staggered and the
aligned clock. If it changes while a staggered edge is still on its way, the
later groups see an early edge from the aligned clock and lose their own
(one shift bit lost in every pattern), and the return to shift gives an extra
edge. When locked, the last staggered edge comes 5T/6 = 4.2 ns after the
``scan_clk`` edge, and at the start tap it comes at most 5/6 x 1.5T = 6.25 ns
after it. Two periods of ``scan_clk`` held low (10 ns) cover both.

Reset
~~~~~

``rst_n`` enters on the west edge and goes to a two-flop synchronizer in the
hub. The synchronizer drives a registered synchronous reset to the top and to
each partition's ``rst_n`` port, where it is registered once more. In test
mode ``test_mode`` bypasses the synchronizer's two flops and leaves its
output register in the path, so ``rst_n`` reaches no output through logic
alone. The scan clock domain contains
only the stagger loop. The minimum reset length and what a reset clears are
given in the Columbine-HB interface, section Reset.

Floorplan
---------

The top is a horizontal band across the full width of the die, between two
rows of two partitions. The band contains every top cell, the clock hub at
its centre and the two attribute macros on either side of the hub. The
partitions are placed as mirrored pairs, each with its port edge facing the
band.

===========  ==========  ===========  ==================================
Instance     Position    Orientation  Port edge
===========  ==========  ===========  ==================================
``u_part0``  south-west  R0           north, towards the band
``u_part1``  south-east  MY           north, towards the band
``u_part2``  north-west  MX           south, towards the band
``u_part3``  north-east  R180         south, towards the band
===========  ==========  ===========  ==================================

Left and right partitions are 4 um apart. This channel is plain and contains
no cells (the limit is 10 um). All signal pins of a partition are on its port
edge, with ``clk`` at the centre of that edge.

Partition outline
~~~~~~~~~~~~~~~~~

Utilization counts placed cells after scan insertion, clock tree and repair,
taps and macros, over the core. The outline is derived from the first routed
full-size partition and from the die's shape. The band's height (88 um, see
`Band`_) is set by horizontal tracks and does not depend on the die's width,
so the 1.25:1 outline is reached by the partitions' shape at the same area.

- Run p5 routed 9,653 um2 of cells, taps and macros in a core of
  149.958 x 98.28 um (65.5%). At 66% that takes a core of 14,626 um2.
- The die is 2w + 4 um wide and 2h + 88 um tall for a partition die of
  w x h. For 1.25:1, 2w + 4 = 1.25 (2h + 88), so w = 1.25 h + 53.
- The core is 1.08 um (four rows) inside each edge of the partition's die,
  so (w - 2.16) (h - 2.16) = 14,626 um2, which gives h = 91.0 um and
  w = 166.8 um.
- Snapped to whole rows (0.27 um) and sites (0.054 um), the partition's die
  is 166.752 x 90.99 um (15,173 um2 against the goal of 15,400 um2) and its
  core 164.592 x 88.83 um (14,621 um2), which predicts 66.0%.
- The top's die is then 337.554 x 270.0 um (2 x 166.752 + 4 um snapped up
  to whole sites, and 2 x 90.99 + 88 um), 1.250:1 and 91,140 um2 against the
  goal of 92,500 um2.

Run p6 routed the partition on this outline at 66.2%. Each axis column of the
core is 54.9 um wide and holds its position, velocity and reference memories
in 43.4 um (8.36 + 10 + 8.36 + 16.72 um, the 10 um being the channel between
the facing pin edges), and the remaining 11.5 um east of the reference memory
is the check channel.

The nine memories stand in one row on the port edge, toward the band, so that
the current they draw, most of the partition's, enters near the band's bumps
and not in the die's corners. Their tops are in line 5.13 um (19 rows) below
the core's top. The position and velocity memories reach down to y = 51.2 um
and the reference memories to y = 63.2 um. The rows above the memory row form
the port strip. The lanes fill the 48.1 um of rows below the position and
velocity memories and the 12 um more under each reference memory, and in the
channels the rows run through from the lanes to the strip. Nets between the
strip and the lanes cross the memory row on M5 and M6 over the memories, whose
obstructions end at M4, or through the channels.

Macro placement sizes the strip from the port registers and ports that it
finds in the netlist. For run p9c it gave these rows, from the core's top
down:

=============  ====  =======  ===================================================
Band           Rows  Height   Contents
=============  ====  =======  ===================================================
buffer rows    4     1.08 um  a buffer on each of the 478 signal ports and the 195
                              output registers (105.9 um2 at 70%)
register rows  7     1.89 um  the 397 input registers (146.9 um2), filling half of
                              each row
keep-out       8     2.16 um  no cells over the memories (2 um keep-out)
=============  ====  =======  ===================================================

The input registers are fixed in the register rows at the floorplan, in 57
slots 2.85 um apart, each above the axis column whose multiplier it feeds and
within it in the order of its pin. The other half of each row takes their
buffers, the clock tree's cells and the hold repair's cells. The output
registers are the lanes' position registers, which also write the position
memories, and the placer keeps them in the strip and in the read and write
channels beside those memories' pins.

The input registers must be fixed there. Left free (run p9b), the placer moves
them down to the multipliers, anywhere from 9 to 89 um above the core's
bottom. The clock gate that they share then feeds a tree over the whole lane
area and is clocked 198 ps ahead of the mean clock arrival, against 183 ps in
run p8, so that its enable from ``frc_valid``, which has only the port budget,
missed setup by 8.4 ps at sign-off. A placement fence does not serve either (run p9),
because the layout tool puts every buffer that repair adds on a fenced
register's net into the fence, and the buffer trees to the multipliers turn
back into the strip. That cost 42.5 ps of setup at placement.

Run p9c routed this floorplan at 65.9% with no router violation and a global
route overflow of one track. The flow gate read +1.4 ps of setup and +12.7 ps
of hold, and sign-off's static drop was 0.29% on VDD and 0.32% on VSS, with
the memories' power still counted twice.

The floorplan check holds the routed partition to 66% within one point (65%
to 67%). The clock tree and repair change the area a little from run to run
(runs p1 to p9c lie between 65.4% and 66.2%), and one point is only about
three rows of the core, so the tolerance is no wider than that spread needs.

Band
~~~~

The band's height is set by the horizontal tracks that the nets along it
need beside the attribute memories. Between 1,600 and 1,900 nets run along
the band at every point, most of them the 1,028 east-bound bits. A memory is
46.8 um tall, and at a band of 68 um only about 1,065 horizontal tracks
remained beside it, in the strips above and below it and on M6 over it.
Global routing overflowed by 275,000 tracks at the planned 54 um and still by
3,600 at 80 um (runs t4 and t5), and the band routed at 88 um (run t8). The
1,029 ``ex_*`` pins (1,028 outputs and ``ex_ready``) need 49.4 um on the
48 nm pitch of M4, which fits well inside it.

The band holds about 13,000 um2 of placed top cells and 3,112 um2 of
attribute macros. At 337.6 x 88 = 29,700 um2 that is a density of about
55%, and the band also carries all bus routing.

Die
~~~

The die is two partitions and the channel wide, and two partitions and the
band tall:

- width 2 x 166.752 + 4 = 337.5 um, 337.554 um on whole sites
- height 2 x 90.99 + 88 = 270.0 um
- aspect ratio 337.554 / 270.0 = 1.250
- area 91,140 um2, or 0.091 mm2, against the goal of 92,500 um2

Pins
~~~~

============  ==================================================  =====  ============================
Edge          Ports                                               Pins   Layer and route
============  ==================================================  =====  ============================
south         ``in_valid``, ``in_ready``, ``in_tag``,             773    M7 pins over ``u_part0``
              ``in_data``                                                and ``u_part1``, straight
                                                                         north on M7 to the band
north         ``pp_valid``, ``pp_ready``, ``pp_last``,            1,027  M7 from the band, straight
              ``pp_data``                                                north over ``u_part2`` and
                                                                         ``u_part3``
east          ``ex_valid``, ``ex_ready``, ``ex_last``,            1,029  along the band on M4 and M6,
              ``ex_data``, ``ex_pass_done``, ``ex_rebuild``              pins on its east end
west          ``clk``, ``rst_n``, ``scan_clk``, ``scan_en``,      69     band's west end
              ``test_mode``, ``scan_in``, ``scan_out``
============  ==================================================  =====  ============================

On the south edge, the pins of each partition's slice lie in the half of the
edge on that partition's side. Every port has a buffer in the band.

Layers and bus crossing
~~~~~~~~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and expose their supply as M6 straps. The top
routes on M1 to M7 and builds its grid on M7, M8 and M9. Its M7 straps cross
the partitions' M6 straps, and M8 and M9 carry only power.

The top's IR analysis sees a partition through its abstract, and feeds the
partition's current at the centres of its supply pin shapes, split evenly
over its supply pins. The partition therefore makes its supply pins in a
stage of its own flow after routing. Each M6 strap is cut between the top's
M7 crossings of its net, at places that hold for both x placements, and the
pieces are grouped by region of the partition's current map (4 x 3 regions
of the die), with pins in each region in proportion to the current drawn
there. The map is a static power analysis of the routed partition at the
functional workload's activity. Each net has 48 pins, named ``VDD``,
``VDD_1`` to ``VDD_47`` and likewise for ``VSS``, and the top connects every
pin whose name matches ``^VDD(_[0-9]+)?$`` or ``^VSS(_[0-9]+)?$``. The
layout, GDS, LEF, netlist and timing views are all written after this
stage.

Of the bus bits, the 768 force bits and the 1,026 north-bound bits of the
pair-pipeline stream cross the partitions on M7, and the 1,028 east-bound
bits of the export stream stay in the band. Each pair of partitions has
2 x 168 um / 0.064 um = 5,250 vertical M7 tracks, and only one bus crosses
each pair:

=============  =====================  ======  ==============
Row            Bus                    Wires   M7 tracks used
=============  =====================  ======  ==============
south pair     force bus              773     15%
north pair     pair-pipeline stream   1,027   20%
=============  =====================  ======  ==============

The top's M7 power straps take their share of the same tracks.

Power and IR drop
-----------------

The power of a full-rate integrate pass at 1.0 times is estimated as
follows.

==========  ==========================================  ============
Part        Basis                                       Power
==========  ==========================================  ============
macros      24 x 4 + 12 x 2.5 + 2 x 6 mW                138 mW
clock       estimate                                    about 70 mW
datapath    estimate                                    about 70 mW
total                                                   about 280 mW
==========  ==========================================  ============

Over the die of 0.093 mm2 that is 280 / 0.093 = 3.0 W/mm2 at 1.0 times and
3.8 W/mm2 at 1.25 times. The first estimate was low by half: sign-off
measured 122 mW for a partition on runs p6 to p8, of which 31.5 mW were
memory estimates added on top of the memories' Liberty power. With each
memory counted once, sign-off's power check gives a partition 90.6 mW on
run p8 (Runs, section Memory power counted once), about 0.45 W for the
block. The top's M7 to M9 mesh is sized from the measured figures.

Static IR drop is limited to 3% per rail at 1.25 times the power of each
workload (a full-rate integrate pass on random data, and shift with half the
flops toggling at 200 MHz). Drop is linear in power, so the budget is
3 / 1.25 = 2.4% at 1.0 times. The levels share it, because their drops add.

=============  ===========  ==============================================
Level          IR at 1.0 x  Measured by
=============  ===========  ==============================================
partition      0.5%         sign-off's IR check of ``hb_partition``
top            1.9%         sign-off's IR check of ``columbine_hb``
sum            2.4%         both, and the project's shift-workload script
=============  ===========  ==============================================

Supply enters from bumps on a 50 um grid over the whole outline, with VDD and
VSS alternating as on a checkerboard. Each bump is modelled as a 25 um pad
that feeds the M9 straps beneath it. With bumps of one rail this far apart, a
mesh like the kit's reference drops about 5% at the top, so M8 and M9 must be
far denser than stock. The split between the levels is revisited once both
have a first figure, with the sum held at 2.4%.
