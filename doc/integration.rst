Columbine-HB integration notes
==============================

Columbine-HB is handed over as one hard block, ``columbine_hb``, which contains
the four partitions ``u_part0`` to ``u_part3`` and its 38 SRAM macros. It is
337.554 x 270.0 um. You place it as a whole, connect its four
edges to the force accumulators, the pair pipelines, the neighbor-export
queue and the test access, and feed its supply from bumps over its outline.
The ports and their behaviour are specified in the Columbine-HB interface.
How the block is built, and the figures behind its floorplan, are given in
the Columbine-HB design specification.

Views
-----

``make handoff`` builds every view of the block into ``build/handoff/`` from
a clean checkout, and ``make help-handoff`` lists a target for each view.
No view is committed. A view that cannot be built fails its target, and
each view is checked against the layout that it comes from before you
receive it. The statuses and figures below are those of release run R1.
The views have not been built from the layout of main, which the README
names; its reset changes alter the test-mode reset timing (the
Columbine-HB interface, section Test modes).

==============  ==============================================  ===========================  ==================================
View            Contents                                        Rests on                     Status on release run R1
==============  ==============================================  ===========================  ==================================
GDS             ``columbine_hb`` with the four partitions       the final GDS of both        built; the merged partition is
                merged, and ``hb_partition`` alone              levels                       its own GDS (188 cells, the same
                                                                                             shapes)
netlist         routed netlists of both levels with scan. The   the final netlists           built; 4 instances of
                top instantiates ``hb_partition`` as a module                                 ``hb_partition``, 6,246 scan flops
abstract        ``hb_partition`` LEF: pins, every layer from    the routed partition with    built, equal to the layout: 481
                M1 to M6 blocked, the M6 supply straps cut      its supply pins              pins, each net's 990 M6 pieces in
                into pieces, all pieces of a net in one pin                                  one pin, joining into 33 straps
timing          ``hb_partition`` Liberty for func, shift and    the routed partition and     built, nine views, each within
                capture at SS, TT and FF                        its SPEF (estimate)          4.0 ps of flat timing
parasitics      one SPEF of each level                          the flow's extraction        built
constraints     SDC of the three modes at both levels, and      the sign-off constraints     built
                the tester's rules
IR reports      static drop of each rail for the integrate      sign-off's IR and the        built; figures under Supply
                and shift workloads, with the worst points      shift IR script              drop below
stagger report  slot, edge and high time of each shift group    the stagger script on the    built; every slot within 28.6 ps
                at SS and FF                                    routed top                   at SS and 22.2 ps at FF
==============  ==============================================  ===========================  ==================================

The timing views are written for each mode and corner, nine files named
``hb_partition_MODE_CORNER.lib`` (MODE func, shift or capture; CORNER slow,
typical or fast). Take the view of the mode and corner that you time.

The SRAM macros have typical views only, so every timing figure through a
macro and every power and IR figure is an estimate. The kit has no layout
for the memories, so ``fakeram7_64x256``, ``fakeram7_128x64`` and
``fakeregfile_128x64`` are empty cells in the GDS, and you must put the
memories' own layout in their place. The merge of the top's GDS draws some
standard-cell shapes twice in the same place (21,096 of them under
``hb_partition`` on run t8), which changes no mask.

The kit has one set of extraction rules, so one SPEF of each level serves
SS, TT and FF.

Timing views
~~~~~~~~~~~~

The timing views are written from the routed, extracted partition, one mode
and corner in a session of its own. With several corners in one session, a
writer can give the fast view the slow delays and hide hold misses at the
top. Each view is written from the partition's sign-off constraints of its
mode without their input drivers, because the writer would otherwise count
the clock port's driver into every arc. The views hold the partition's own
clock tree in their arcs, so you give them no clock latency.

Each view is checked against flat timing. The top is timed with the view,
and both routed levels are timed flat with their own parasitics, in the
same mode and corner. At every top register that launches into a partition
or captures from one, the setup and hold slack of the two must agree within
5 ps, which keeps an error of the view inside the 8 ps hold uncertainty. On
release run R1 the largest difference was 4.0 ps, in all three modes at SS,
TT and FF.

At a top port that drives a partition directly, such as ``scan_en`` in
capture, the two reads launch from different registers. The port's budget
counts from the register nearest the mean arrival, and the flat read counts
the partitions' registers into that mean while the read with the view does
not. The check takes that launch shift out and names it in its report (14.0
ps at SS on R1). Note that your own timer will pick its reference in
the same way as the read with the view.

Constraints
~~~~~~~~~~~

The constraints are the files that sign-off reads, one for each mode with
the interface file that it sources. They read the port budget helper of the
sign-off command through the environment variable ``SIGNOFF_SDC_HELPER``,
so your timer must provide ``mean_clock_arrival`` and ``at_mean_arrival``
or replace those lines. In func, capture and shift, a port's delay is its
budget plus the mean arrival at the top's registers, as a number in a
session with one corner. Only the flow's own constraints, which time two
corners at once, and the scan ports of the two top groups in shift, count
from the register nearest the mean instead.
``tester_rules.rst`` holds the test modes, the stagger calibration and the
rules for ``scan_en`` from the Columbine-HB interface.

Every port budget counts from the mean clock arrival at the block's own
registers: the mean, over all the top's registers that the clock reaches,
of each register's arrival midway between its early and late value, taken
at the corner that is timed. In shift mode the two top groups' scan ports
count from the mean of their own group clock. You therefore time the
block's ports against that mean, not against the block's clock pin.

The constraints of shift mode set the stagger tap by case analysis to the
value that the loop locks to at each corner. Use them as delivered, because
the staggered clocks are not defined without that value. The taps are a
product of the routed layout, measured by the project's stagger script and
written into the constraints (``make shift-taps``); ``make signoff`` refuses
to sign the top off with taps that are not the rebuilt layout's. On release
run R1 the loop locks at these taps, and every group's slot lies within
32.4 ps of its sixth of the period (83.3 ps allowed) at all three corners:

========  ======  ====
Corner    Coarse  Fine
========  ======  ====
SS        12      0
TT        32      5
FF        56      0
========  ======  ====

Sign-off of the block
~~~~~~~~~~~~~~~~~~~~~

The block is timed without crosstalk, and its layout repairs none. The
block's whole sign-off (``signoff run signoff/columbine_hb.toml``) runs
at four threads (``TOP_SIGNOFF_THREADS``). On release run R1 it took 3
hours 29 minutes, beside layout runs of later work; the memory group of the
whole release run, page cache included, held at most 28.1 GiB and its
largest process 14.6 GiB.
The lvs check alone, which traces the merged GDS, took 9.4 GB at two
threads on t25's layout. With the earlier abstract of 48 supply pins a net
per partition the same run outgrew a 48 GB machine. Plan for a machine of
48 GB and about three hours at four threads.

Supply drop
~~~~~~~~~~~

The static drop below is measured from the bumps, at the supply pins of
the cells, on release run R1. The integrate workload is sign-off's own run
(457.0 mW for the block, 90.65 mW for each partition, at TT); the shift
workload is the project's shift IR script at 1.25 times its power (134.5
mW), the top's grid and a partition's own drop added. The hand-off's IR
report gives the top's grid alone for shift (0.36% and 0.53%). The
limits are the specification's: 1.9% for the block (2.4% with a
partition's own drop), 0.5% for a partition, and 3% for shift.

==========  =========  ================  ================
Workload    Level      VDD               VSS
==========  =========  ================  ================
integrate   block      1.24% (8.71 mV)   1.21% (8.48 mV)
integrate   partition  0.41% (2.88 mV)   0.39% (2.73 mV)
shift       block      0.47% (3.26 mV)   0.63% (4.41 mV)
==========  =========  ================  ================

The block's drop is an estimate under sign-off's model of a hardened
block's supply pin: each partition's current enters through its one pin a
net, not through the partition's own layout. The IR reports of the
hand-off list the worst points of each rail.

Open items of the block
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 hands over a block whose top is not signed off. Three of
sign-off's checks fail on items that its pending list names; the README
gives each with its cause and the attempts made at it. For your
integration they mean:

- Capture-mode hold misses by 5.4 ps at FF (0.5 ps at TT) from
  ``in_data[640]`` to its port register, at 7 ends. The block relies on
  your side holding ``in_data`` at least that long past the test clock's
  edge in capture, on top of the interface's budget of 0.
- The pp stream's port registers arrive up to 61.0 ps after the mean
  clock arrival against the 37.0 ps allowed, at 90 registers at SS (96 at
  TT and FF). Their launch is therefore later than the budget assumes: the
  ``pp_*`` outputs still meet their 300 ps budget in sign-off at every
  corner, and their hold from your side gains by the same amount.
- Clock slew reaches 70.4 ps at TT against 60 ps at 96 register clock pins
  (six lockup latches of u_part1, 29 registers of the stagger loop and 61
  pp port registers). Their timing is met at the slower edge; the miss is
  against the slew limit alone.
- ``pp_ready`` enters a gate of the ready logic besides its input buffer,
  so the port's load is that buffer and an OA21 (12.7 fF in all, with the
  wire). Drive it as the interface's constraints do (``BUFx2``); a weaker
  driver is outside what has been timed.

Connecting the block
--------------------

Edges and layers
~~~~~~~~~~~~~~~~

=====  ======================================  ==================================
Edge   Ports                                   Connect to
=====  ======================================  ==================================
south  ``in_*``, on M7                         force accumulators
north  ``pp_*``, on M7                         pair pipelines
east   ``ex_*``, on M4 and M6                  neighbor-export queue
west   ``clk``, ``rst_n``, ``scan_clk``,       chip clock, reset and test access
       ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
=====  ======================================  ==================================

The block routes signals on M1 to M7 over its whole outline, and its power
grid fills M8 and M9. Do not route chip signals across the block on any
layer. The south and north pins are M7 shapes on the edge of the outline,
so you reach them on M7 from outside the block.

Clocks
~~~~~~

``clk`` is the functional clock, 740 ps at SS. ``scan_clk`` is the test
clock, 5 ns with a 50% duty cycle, asynchronous to ``clk``. Each goes on one
wire from its west pin to the clock hub at the centre of the block. The
Liberty views give the block's insertion delay, and you must balance your
clock to the block's ``clk`` pin against it. Declare the two
clocks asynchronous to each other. No data passes between them.

Reset
~~~~~

``rst_n`` is active low. It may be asserted asynchronously and is
synchronized inside the block. Its minimum length, and what a reset clears,
are given in the Columbine-HB interface, section Reset. In test mode the
synchronizer is bypassed and ``rst_n`` acts on the next ``scan_clk`` edge.

Test pins
~~~~~~~~~

In functional use you hold ``test_mode`` and ``scan_en`` at 0, and you may
hold ``scan_clk`` low. For test you connect the 32 chains (``scan_in[31:0]``
and ``scan_out[31:0]``) to your test access. The chains are balanced within
5%, at an estimated 1,440 flops each, so one load takes about 1,440 x 5 ns =
7.2 us.

Supply pins of the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has one supply pin of each net, ``VDD`` and ``VSS``, made of
its M6 strap pieces: 33 straps of each net, cut at the top's M7 straps into
990 pieces. The block joins each piece from its M7 straps by V6 via arrays,
and draws nothing below M6 over a partition. You never connect to the
partitions yourself: they are inside the block, and its supply comes only
from the bumps. One pin a net keeps the block's sign-off within a 48 GB
machine (the Runs document, section Partition pins and sign-off memory).

Supply and bumps
~~~~~~~~~~~~~~~~

Supply enters from bumps on a 50 um grid over the whole outline, with VDD and
VSS alternating as on a checkerboard. Each bump is modelled as a 25 um pad
on the M9 straps beneath it, and the M9 straps are part of the block's LEF
view. Your bump map must keep this grid over the block. The block's static IR
drop is held to 3% per rail at 1.25 times the workload power, measured from
the bumps, so any drop above the bumps is the chip's.

Test-mode sequence
------------------

The shift clocks of the six shift groups are staggered by a delay-locked
loop, which must calibrate before you shift. Follow these steps:

#. With ``test_mode`` at 0 and ``scan_en`` at 0, start ``scan_clk`` at 5 ns.
   Two edges with ``test_mode`` low reset the loop.
#. Raise ``test_mode`` while ``clk`` and ``scan_clk`` are both low, as for
   every change of ``test_mode``. While ``test_mode`` is 1, ``clk`` may run
   or stay low. A calibration window of 512 ``scan_clk`` cycles
   (2.56 us) starts. Keep ``scan_clk`` running and ``scan_en`` at 0 until it
   ends. Nothing is shifted in the window.
#. Before every change of ``scan_en``, hold ``scan_clk`` low for at least two
   periods (10 ns), and keep it low for two more after the change.
#. Raise ``scan_en`` and shift. Lower ``scan_en`` and pulse ``scan_clk`` to
   capture. Repeat this step and the previous one for every pattern.
#. Lower ``test_mode`` to return to functional mode, after a reset of at
   least three ``scan_clk`` edges with ``scan_en`` low (Columbine-HB
   interface, section Leaving test mode). Before ``test_mode`` rises again,
   give two ``scan_clk`` edges with ``test_mode`` low, so that the loop
   calibrates again. Without them it keeps its tap.

The window, the tap and the ``scan_en`` rule are specified in the
Columbine-HB interface, sections Stagger calibration and Rules for scan_en.
The rule is not checked by the block. If you break it, the later groups lose
or gain a shift edge.

What you must hold
------------------

The block meets its timing with the following budgets outside it. Each
figure is the time that your logic may take, before the input reaches the
block's pin or after the output leaves it, measured from the mean arrival of
``clk`` (or ``scan_clk``) at the block's port registers. The block's own
clock insertion is therefore not part of these figures. Your clock tree
must deliver the edge to the block's ``clk`` pin early by the insertion delay
that the timing views give, as it would for any hardened block.

============================  =================  ==========================
Ports                         Mode               Outside the block
============================  =================  ==========================
``in_*``                      func               400 ps, in and out
``pp_*``                      func               300 ps, in and out
``ex_*``                      func               370 ps, in and out
``scan_*``                    func               20% of 740 ps, 148 ps
every port                    shift, capture     20% of 5 ns, 1 ns
============================  =================  ==========================

The minimum delay outside the block is 0 in every mode, so every input must
hold until the clock edge at the block's pin. The block is timed with these
conditions at its ports:

====================  ===========================
Condition             Value
====================  ===========================
input driver          ``BUFx2_ASAP7_75t_R``
output load           10 fF
setup uncertainty     22 ps
hold uncertainty      8 ps
====================  ===========================

A stronger load or a weaker driver than these is outside what has been
timed. Put a buffer of your own at the pin if your wire is long.
