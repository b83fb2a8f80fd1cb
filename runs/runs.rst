Runs
====

Every layout run that decided something is listed here, newest last. Slacks
are at the slow corner (SS) with 5% derates and the clock uncertainty, by the
flow's own timing unless the row says otherwise. Hold is the worse of the
two corners where both were read. Area is the standard-cell area without
fill, taps or macros. Overflow is the global router's count of tracks over
capacity, before detailed routing. DRC is the router's violation count after
detailed routing.

=====  ============  =============  ======  ========  =======  =========  =====  ========  =====
Run    Level         Stage reached  WNS ps  TNS ps    Hold ps  Overflow   DRC    Area um2  Util
=====  ============  =============  ======  ========  =======  =========  =====  ========  =====
p1     hb_partition  final (GDS)    +8.4    0         +10.9    2          0      6,894     65.6%
p2     hb_partition  final (GDS)    -46.7   -21,639   +16.1    1          0      6,955     66.0%
p3     hb_partition  final (GDS)    +13.9   0         +13.4    1          0      6,874     65.4%
p4     hb_partition  final (GDS)    +8.5    0         +24.5    n/a        3      6,879     65.5%
p5     hb_partition  final (GDS)    +13.4   0         +13.2    2          0      6,887     65.5%
p6     hb_partition  final (GDS)    +6.0    0         +7.3     0          0      6,906     66.2%
p7     hb_partition  final (GDS)    +3.9    0         +12.9    0          0      6,877     66.0%
p8     hb_partition  final (GDS)    +3.9    0         +12.9    0          0      6,877     66.0%
p9     hb_partition  clock tree     -39.4   n/a       +20.3    n/a        n/a    n/a       63.6%
p9b    hb_partition  final (GDS)    -7.5    -7.5      +12.8    2          0      6,889     66.1%
p9c    hb_partition  final (GDS)    +1.4    0         +12.7    1          0      6,864     65.9%
p10    hb_partition  final (GDS)    +1.4    0         +12.7    1          0      6,864     65.9%
t1     columbine_hb  placement      +18.8   0         +18.7    n/a        n/a    9,979     74%
t2     columbine_hb  clock tree     -196.5  -5,748    +10.2    n/a        n/a    10,807    80%
t3     columbine_hb  placement      -268.3  -235,070  +17.4    n/a        n/a    10,374    n/a
t4     columbine_hb  global route   n/a     n/a       n/a      275,000    n/a    n/a       n/a
t5     columbine_hb  global route   n/a     n/a       n/a      3,600      n/a    n/a       n/a
t6     columbine_hb  global route   -119.4  -119,160  +15.4    33         n/a    12,794    n/a
t7     columbine_hb  clock tree     -119.0  -202,158  +9.0     36         n/a    12,020    n/a
t8     columbine_hb  final (GDS)    -68.9   n/a       +5.6     35         0      13,100    86.8%
t9     columbine_hb  global route   -217.5  -341,892  -1.6     31,376     n/a    14,517    85.9%
t10    columbine_hb  global route   -103.8  -186,240  -3.2     7,259      n/a    13,477    84.8%
t11    columbine_hb  global route   -76.3   -65,416   -14.8    11,745     n/a    13,762    85.1%
t12    columbine_hb  global route   -112.2  -205,468  -24.2    7,855      n/a    13,632    85.0%
t13    columbine_hb  global route   -117.7  -231,180  +2.7     2,315      n/a    14,154    85.5%
t14    columbine_hb  final (GDS)    -59.4   -21,038   +0.6     0 (4,562)  0      14,334    85.7%
t15    columbine_hb  global route   -75.9   -129,003  +5.4     0 (4,156)  n/a    13,136    84.4%
t16    columbine_hb  final (GDS)    -32.8   -2,325    +4.2     0 (4,074)  0      13,774    85.1%
t17    columbine_hb  final (GDS)    -159.3  -10,439   -2.3     n/a        0      14,163    85.5%
t18    columbine_hb  final (GDS)    -30.2   -3,511    -7.6     n/a        0      14,201    85.6%
t19    columbine_hb  final (GDS)    -30.2   -3,511    -7.6     n/a        0      14,201    85.6%
t20    columbine_hb  final (GDS)    -35.2   n/a       +12.3    1,220      0      14,159    85.5%
=====  ============  =============  ======  ========  =======  =========  =====  ========  =====

The top's utilisation is that of the band's rows by its own cells, where it
was read. Top runs before t4 used the planned band of 54 um. From t9 on the
top is on the 1.25:1 die (337.554 x 270.0 um), and its utilisation is that of
the whole core by cells, taps and macros. For t9 to t15 before routing, WNS,
TNS and hold are the stage report's figures on estimated wires, at the
clock tree where the run stopped before global routing finished. From t14
on, global routing reserves 10% of each layer's tracks for detailed
routing; the overflow column gives the tracks over the raw capacity, and in
brackets those over the reserved capacity.

Records: `p1 and p2: the first partition layouts`_ below and the files
named in each row's record.

p1 and p2: the first partition layouts
--------------------------------------

Run p1 took the partition from synthesis to GDS on an early RTL, with the
outline first set at 168 x 110 um and then redone from the placed area at
66%, which gave a die of 152.1 x 100.4 um. It closed with +8.4 ps of setup
slack, 2,511 hold buffers (3.0% of cell area) and a clean detailed route.
The worst family of paths was the displacement check's square stage.

Run p2 repeated it on the frozen partition RTL with the partition's port
budget changed so that the top's side of each port takes 55% of the period.
Placement repair then stopped early:

::

  The worst path runs from scan_en to u_input_data.u_gate.u_icg/SE, with slack -54.070.
  The target was taken to be out of reach: at the pace of the first steps over
  10 % of the period would stay missed. Fewer steps were taken

The path is the scan enable's fan-out to every clock gate and scan flop. It
is held at 0 by case analysis in functional sign-off and timed at 5 ns in
shift and capture, so its functional budget in the flow constraints was
wrong, and it took the repair's effort away from the real paths. The square
stage was left 46.7 ps short at the end.

Run p3 gives the test controls a zero input delay in the flow constraints
only (the sign-off constraints of each mode are unchanged) and closes:

==============  ===========  ===========
Stage           p2 WNS ps    p3 WNS ps
==============  ===========  ===========
placement       -55.1        +8.2
clock tree      -103.0       +1.7
global route    -61.6        +6.6
final           -46.7        +13.9
==============  ===========  ===========

The gate that CI runs on the routed partition first read a stale
extraction of an earlier run (warnings "there is no net ..." and a setup
slack of -2,192 ps). It now always extracts afresh, and reads +13.9 ps setup
and +13.4 ps hold at the fast corner. Sign-off's own timing, clocks, IR and
decks were not run on p3.

p3 sign-off, and the partition's power grid (p4 and p5)
--------------------------------------------------------

A whole sign-off run on p3 (`signoff run signoff/hb_partition.toml`, 39
minutes at four threads) passed 26 checks, among them slack in all three
modes at both corners (setup +20.4 ps, hold +12.8 ps), clocks, electrical,
gatesim, equivalence, rtl, crossings, coverage, mutants, drc and lvs. It
failed ir, and record, which needs a recorded run. The workload's power was
121.5 mW.

::

  FAIL  ir           0 of 2 items passed, 1876 s
          fail drop/VDD: 1.3571 % (at most 0.5), 9.5 mV at u_pos_z.u_macro (105.232, 18.048)
          fail drop/VSS: 1.4161 % (at most 0.5), 9.91 mV at u_pos_z.u_macro (105.232, 17.664)

The worst drop sat on the register files, whose M4 supply pins (96 nm wide,
every 0.77 um across the macro) met the core's M5 straps only once or twice.
Run p4 gave the memories a grid of their own with M5 straps every 1.08 um
and doubled the core's M5 straps. Sign-off's ir on p4 (`--only power,ir`,
15 minutes) then passed VDD and failed VSS:

::

  FAIL  ir           1 of 2 items passed, 867 s
          fail drop/VSS: 0.73614 % (at most 0.5), 5.15 mV at clkbuf_leaf_5__06826_ (75.708, 36.72)

The worst point now lay in the first row above a register file's top edge
and its 2 um grid halo, where the core's M5 straps stopped, so the row was
fed along its 18 nm rails. The variants below were solved on p4's placement
with the grid rebuilt and sign-off's own drop script, in about a minute
each. Sources are the partition's M6 supply pins, as sign-off feeds them.

==================================================  =========  =========
Grid                                                 VSS drop   VDD drop
==================================================  =========  =========
p4 as routed (memory grid halo 2 um)                 0.74%      below 0.5%
memory grid without halo                             0.50%      not run
M6 straps every 2.7 um                               0.72%      not run
no halo, M6 every 2.7 um                             0.46%      0.46%
no halo, M6 every 2.7 um, M5 straps 0.216 um wide    0.37%      0.35%
==================================================  =========  =========

The last grid is the one in the flow from run p5 on.

Memory straps and the router (p5)
---------------------------------

The memory grid's own M5 straps, every 1.08 um over each memory, left the
router three spacing markers at a pin of ``u_pos_z`` (p4), and straps every
2.16 um starting 1.08 um in left 408:

::

  violation type: Corner Spacing
          srcs: net:_06377_ net:VDD
          bbox = (109.3640, 1.4640) - (109.3810, 1.4880) on Layer M4

With straps over the pin column the router took the register file's edge
pins on M4, beside the memory's own M4 supply pins. Run p5 drops the memory
grid's straps and joins the memories to the core's M5 straps, which cross
them every 2.7 um. It routes with no marker, closes at +13.4 ps setup and
+13.2 ps hold by the gate's extraction, and solves to 0.37% (VSS) and 0.35%
(VDD) on the grid script above. Sign-off's own ir on p5 is in the README.

Sign-off of p5
--------------

A whole sign-off run on p5 (`signoff run signoff/hb_partition.toml
--record`, 34 minutes at four threads) gave SIGNOFF PASS, with 27 checks
passed and frozen, antenna, rebuilt, levels, goals, faults and record not
applicable. Its figures are recorded in ``runs/signoff.csv``.

==========================  ===========  ===========
Figure                      p3           p5
==========================  ===========  ===========
setup slack                 +20.4 ps     +13.1 ps
hold slack                  +12.8 ps     +12.5 ps
static drop                 1.42%        0.38%
power (workload, TT)        121.5 mW     121.9 mW
utilisation                 65.4%        65.5%
placed cells                46,247       46,524
==========================  ===========  ===========

::

  PASS  ir           2 of 2 items passed, 1901 s
  SIGNOFF PASS hb_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top: ready paths and the band (t1 to t7)
--------------------------------------------

The first complete top run (t1) met setup at placement on the planned
floorplan. After the clock tree (t2) the stream readies missed by up to 196
ps into the clock-gate enables of the port registers, which are due a
subtree's insertion delay before the flops' edge. The port registers were
moved to plain enables (t3), and ex_ready then missed by 268 ps at
placement: it drove the load of the mid-band export stage as well as the
port register, through nine levels of buffers across the band. The export
port got a two-entry skid, after which ex_ready met at placement with
+12 ps. pp_ready still misses, because synthesis merged its hold mux into
the 5:1 read mux of the output buffer (OA332, INV, AO21 after the enable,
about 120 ps) and the port registers' clock arrives about 93 ps before the
mean that the port budget counts from.

Global routing of the planned band failed (t4): the die is 308 um wide
against the planned 340, the band held its cells at 80% after the tree, and
only about 1,065 horizontal tracks remain at a memory's x-span against
1,600 to 1,900 nets running along the band. Wider bands, the data pins over
the partition slices that they feed, and the memories between the west
partitions' slices brought the overflow down:

==========  ==================
Band        Overflow (tracks)
==========  ==================
54 um       275,000
68 um       61,000
76 um       8,400
80 um       3,600
84 um       33
88 um       36
==========  ==================

At 84 um global routing finished (t6), but detailed routing stopped at
once with DRT-0073. At 88 um (t7) global routing stopped with GRT-0116 on 36
tracks of overflow, all in the stream pins' routing cells at the die's edge,
one track each. Run t8 lets global routing finish with that overflow and
leaves it to the detailed router, which routes the top with no violation.
The flow gate reads, with extracted wires:

::

  ok       drc            0 router violations
  pending  setup          worst setup slack -68.9 ps (extracted) (listed as columbine_hb-flow-setup)
  ok       hold           worst hold slack 5.6 ps (extracted)

The die of t8 is 308.3 x 288.9 um (1.07:1). Setup slack and cell area in
the t8 row are the gate's; the flow's own report after routing read
-120.0 ps on its estimate. No whole sign-off run has judged the top.

The partition at 1.25:1 (p6 and p7)
-----------------------------------

Run p6 took the partition to its new outline, 166.752 x 90.99 um, which the
specification derives from p5's placed area at 66% and the 88 um band
(section Floorplan, Partition outline). Only the die and core changed. The
macro, pin and grid scripts find their places from the core, so the three
axis columns grew from 50 to 54.9 um and the rows between the memories and
the port edge shrank from 64.7 to 55.2 um. It routed in six minutes at six
threads with no overflow and no router violation, at 66.2%. A whole sign-off
run on it (`signoff run signoff/hb_partition.toml`, 38 minutes at four
threads) gave SIGNOFF PASS with 29 checks passed:

::

  PASS  slack        54 of 54 items passed, 1159 s
  PASS  ir           2 of 2 items passed, 1602 s
          drop/VDD: 0.29743 % (at most 0.5), 2.08 mV at clkbuf_leaf_28_clk (121.878, 33.21)
          drop/VSS: 0.37757 % (at most 0.5), 2.64 mV at clkbuf_leaf_15_clk (67.014, 32.94)
  figures: setup_slack_ns=0.011142 hold_slack_ns=0.006305 power_mw=122.14 die_area_um2=15173
  SIGNOFF PASS hb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============  ==========  ==========
Figure         p5          p6
=============  ==========  ==========
die            152.1 x     166.8 x
               100.4 um    91.0 um
utilisation    65.5%       66.2%
setup (SS)     +13.1 ps    +11.1 ps
hold           +12.5 ps    +6.3 ps
IR (VSS)       0.38%       0.38%
=============  ==========  ==========

Sign-off's gate simulation of the top's routed run t8 then failed the
``testmode`` run from two of its four start states: after the test session
the positions read back differed from the model. After a shift the
partition's advance and slot flops hold scan data, and on the first
functional edge after ``test_mode`` fell they wrote that data into the
position memories, before the reset had cleared the pipeline. Run p7 holds
the partition's registered advance low while its reset port is low, and the
interface now gives the sequence for leaving test mode (two ``scan_clk``
edges with ``rst_n`` low and ``scan_en`` low before ``test_mode`` falls).
p7 routes with +3.9 ps setup and +12.9 ps hold at the flow gate, at 66.0%.

A whole sign-off run on p7 (`signoff run signoff/hb_partition.toml`, 41
minutes at four threads) gave SIGNOFF PASS with 29 checks passed, among them
gatesim from all four start states of every bench run:

::

  PASS  ir           2 of 2 items passed, 1735 s
          drop/VDD: 0.25971 % (at most 0.5), 1.82 mV at u_vel_y.u_macro (78.496, 18.048)
          drop/VSS: 0.38 % (at most 0.5), 2.66 mV at clkbuf_0__06836_ (67.014, 10.26)
  PASS  gatesim      24 of 24 items passed, 2259 s
  figures: synth_cells=39597 die_area_um2=15173 power_mw=122.11 setup_slack_ns=0.011613 hold_slack_ns=0.012706
  SIGNOFF PASS hb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Synthesis gives 39,597 cells, 798 fewer than p6. The cause was not looked
into; sign-off's rtl and equiv checks passed on the new netlist. The partition's
capture constraints were then changed to time ``scan_en`` as data, as the
top's do, and sign-off's slack, clocks, electrical, exceptions and
constrained checks on p7 passed with them (`--only`, 6 minutes).

The top at 1.25:1 (t9 to t16)
-----------------------------

Runs t9 to t16 took the top to the new die with the last RTL changes: the
pair-pipeline port's stage and skid, the stagger loop clocked from the delay
line's input, the top's flops split between its two shift groups by count,
and the reset bypass in kit cells. The partition views were those of p6 up
to t13 and of p7 from t14 on.

The new RTL raised the nets that cross the band beside the attribute
memories from 1,334 (t8) to 2,375 (t9), most of them the scale table's
lookup logic, which placement had pulled over the memories' strips. Holding
the scale table in a region beside the hub took the overflow from 31,376 to
7,259 tracks (t10). Moving the memories to the band's west end moved the
congestion with them (t11, 11,745), which showed that the memories' own pin
channel was the cause. With the memories over the middle of the west
partitions, a 30 um channel between them and the scale table east of the
hub, the overflow fell to 2,315 (t13). The stream pins take at most four in
any 0.6 um of edge, which ended t8's overflow at the die's edge.

``pp_ready`` enters at the middle of the north edge, and a placed tree split
by x drives the hold multiplexers of its port register and spare, each
fenced with its flop. Hold repair on the global routes' estimate added
15,000 buffers (t13, t15), because the tree's latencies spread from 31 ps
on placement to 84 ps on global routes at FF, while the routed and
extracted tree held the six groups within about 15 ps. From t16 hold is
repaired only on extracted wires after routing, at no margin. A post-tree
step that delayed early port registers overshot by up to 110 ps (t14) and
was taken out.

Run t16 is the result that lands. Its figures by the flow gate:

=========================  ==========  ==========
Figure                     t8          t16
=========================  ==========  ==========
die                        308.3 x     337.6 x
                           288.9 um    270.0 um
aspect                     1.07:1      1.250:1
setup (SS, extracted)      -68.9 ps    -32.8 ps
hold                       +5.6 ps     +4.2 ps
router violations          0           0
top's own hold buffers     10.6%       5.83%
hold buffers, whole        5.82%       4.53%
design
=========================  ==========  ==========

::

  in_valid u_input.ready_q$_DFF_P_               -32.8  clock at the flop 512.9 ps, ports from 626.1 ps
  in_tag[2] u_input.u_port_kind.q[3]$_DFF_P_     -32.4
  in_data[648] u_input.g_port_slice[3]...q[72]   -21.2
  pp_ready u_output.u_pp_port.u_port/q[844]      -19.8

The setup misses are all at input port registers whose clock arrives 80 to
110 ps before the arrival that the flow's port delays count from. On the
same routed layout the stagger script measured every slot within 26.2 ps at
SS, 24.2 ps at TT and 12.7 ps at FF of k T/6, with high times of 50.2 to
50.8%, and the detector's clock 3.0 ps from the line's input.

Sign-off of t16
---------------

A whole sign-off run on a copy of t16 (`signoff run`, 88 minutes at eight
threads, with the shift taps that the stagger script computed on t16) gave
SIGNOFF FAIL with 26 checks passed. Bench, coverage, mutants, rtl, equiv,
crossings, gatesim, clocks, power, ir, lvs and routing passed among them.
The rtl check, which failed on t8 at 2,574 registers behind the top's
duplicated distribution and advance registers, and gatesim, which failed t8's
testmode run, both pass:

::

  FAIL  slack        47 of 55 items passed, 1829 s
          fail setup/func/SS: -0.025851 ns, in_valid to u_input.ready_q$_DFF_P_/D; 128 of 42610 endpoints miss
          fail hold/func/SS: -0.005082 ns, in_data[229] to u_input.g_port_slice[1].u_port_bits.q[37]$_DFF_P_/D; 5 of 42608 endpoints miss
          fail hold/capture/SS: -0.03332 ns, in_data[229] to u_input.g_port_slice[1].u_port_bits.q[37]$_DFF_P_/D; 981 of 63144 endpoints miss
  FAIL  drc          3 of 5 items passed, 5261 s
          fail rule/M4.W.3: 442 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (306.54, 5.76)
          fail rule/V6.S.1-2-3: 71387 of 'Min. spacing between V6 : 45nm' at (69.37, 168.75)
  FAIL  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL columbine_hb (not signed off): 26 passed; failed: drc, slack, levels, record

The ir check passed at 1.42% (VDD) and 1.12% (VSS), but with each partition
counted as drawing nothing: the power run took no power for the hardened
block. With ``macro_mw.hb_partition`` set to the 122.11 mW of p7's own
sign-off run, `--only power,ir` on the same copy read 4.05% (28.4 mV) on
VDD against the top's 1.9%. The grid study in ``runs/top_grid.rst``, which
spread the same power over the partitions' straps, had predicted 1.46%.
The difference between the two was not resolved.

The setup and hold misses all sit at input port registers whose clock on the
routed tree arrives far from the mean of all registers, early for setup in
func and late for hold in capture. Their cure is a clock tree target for
the port registers in both clocks, which was not run.

A clean rebuild of the landed files, as CI runs it, first left two shorts
at the export port registers' nets after the post-route repair, which
finish_route did not clear. The post-route hook now reroutes the nets of
any marker that is left; on that database it took 26 s and left none. That
rebuild reads -42.4 ps of setup and -1.2 ps of hold at the flow gate.

Clock arrivals on t16
---------------------

The levels check failed on t16 because the frozen copy's sign-off
configuration named the top's own GDS as the partition's. With the
partition's GDS named, the same check passes on p7's run, and the power
check then takes each partition's power from that run.

The port budgets count from one reference register, the one whose clock
arrives nearest the mean of the top's registers, as the sign-off helper's
``at_mean_arrival`` picks it in each mode and corner. The table gives each
group's mean arrival against that register, midway between early and late
as the helper measures it, from ``flow/checks/clock_arrivals.tcl`` on
sign-off's own database and parasitics of t16. The partitions' registers
come from flat timing (``flow/checks/clock_table.tcl``), since sign-off
counts the partitions as timing views.

====================  ========  =====  =====  ===========  ============  ==========
Mode, corner          Mean      Top A  Top B  Force bus    Stream ports  Partitions
                                              port regs.   regs.         (flat)
====================  ========  =====  =====  ===========  ============  ==========
func, SS              568.2 ps  -2.2   -7.6   -6.7         +18.0         -11 to -18
func, FF              321.2 ps  -0.6   -5.4   -2.9         +10.3
capture, SS           598.6 ps  -1.4   -7.6   -5.9         +18.0         -13 to -46
capture, FF           337.3 ps  -0.1   -5.5   -2.3         +10.3
shift, SS, top A      1577.0    +0.3          -4.1
shift, SS, top B      4171.7           -10.2               +15.4
====================  ========  =====  =====  ===========  ============  ==========

On this measure every port register group lies within 18 ps of the
reference. The misses come from the derates. A port's budget counts from
the reference's late arrival for setup and its early arrival for hold, and
its capture register takes its own early or late arrival, with no common
path credited between them. At SS these lie about 48 ps (late) and 62 ps
(early) from the midpoint, so a port path at the mean loses about 90 ps for
setup and 110 ps for hold to the derates, where a path between two
registers loses only the part after their common buffer. The sign-off
paths show it: ``in_valid`` launches at 616.0 ps from a reference at 568.2,
and ``u_input.ready_q`` captures at 506.4 ps; ``in_data[229]`` launches at
536.4 ps from a reference at 598.6, and its port register captures at
661.3 ps.

The flow saw the first (its own report gave the port registers' clock as
early as sign-off did) but not the second: its constraints timed the ports
against ``clk`` alone, so the capture-mode hold at the force bus's port
registers was never repaired. The partitions' registers of groups part1
and part3 come 30 ps earlier than part0 and part2 in capture, which the
flat timing met.

Port registers and budgets (t17, t18)
-------------------------------------

Run t17 gave the force bus's port registers the streams' late clock target
(35 ps, the streams' raised from 25) and added the ports' test budgets
against ``scan_clk`` to the flow's constraints, so that repair would meet
the capture hold at the force bus. The target did not act on the port
registers behind clock gates, whose latency the constraints then held as
ideal latency on the gates' clock pins (the clock tree step read -490 ps
until those were taken off before repair). Repair then put up to five hold
buffers on each force bus input, one of them placed 43 um from its
register, and the flow gate read -159.3 ps of setup. Both changes were
backed out.

Run t18 is t16's flow with the grid's V6 cut pitch. Its flow gate reads
-30.2 ps of setup and -7.6 ps of hold (t16: -32.8 and +4.2), with no router
violation. The V6 spacing rule of the flow's deck, run on its GDS as a
diagnosis, found no marker (t16: 133,067).

The table above shows that the port registers lie near the mean, and that
the reference register's derated latency costs each port path about 90 to
110 ps at SS. The constraints of func, capture and shift now add the mean
arrival to each port's budget as a number, in each corner's own session, as
the flat timing script always did; only the flow's constraints, which time
two corners in one session, and the shift groups' scan ports still count
from the reference register. On t16's layout, sign-off's slack with these
constraints (``--only sdc,slack,clocks,constrained,exceptions``) met every
hold check; setup at SS missed by 1.7 ps at one register path
(``u_attr.u_attr_q`` to ``g_part[1].u_dist.u_scale``) and by 17.6 ps at three
outputs (``u_hub.rst_held_n`` to ``ex_pass_done``), the path that flat timing
had missed by 10.5 ps.

The partition's supply vias (p8)
--------------------------------

The 442 M4.W.3 markers of t16 are both vertical edges of one via's M4 pad,
216 x 96 nm, which the grid put at each of the 2,592 crossings of an M5
strap with a memory's M4 rail (398 markers in u_part1 and 44 in u_part0
fell in sign-off's sampled windows). The memories have no layout, so in the
GDS that pad stands alone, and its height is four M4 widths. The rule of
the flow's deck, run alone on p7's GDS, flags the via once in its cell
(5,184 edges over the partition), and the router's wires, the memories'
pins and the fill break it nowhere else. Remade in the power grid step, the
vias changed every later repair and cost 6 ps of setup; remade after
routing, before the fill, with one row of cuts and a pad no taller than the
cuts, they leave the netlist as it was. The flow's whole deck did not
finish on the partition in 87 minutes; its M4.W.3 rule alone found no
marker after the change, and its V3 to V5 sections found the same markers
as on p7 in every other rule.

Run p8 is p7 from the clock tree on, with the current capture constraints
and the remade vias: setup +3.9 ps and hold +12.9 ps at the flow gate,
66.0%, 48,709 cells, no router violation. A whole sign-off run on it
(`signoff run signoff/hb_partition.toml --record`, 19 minutes at eight
threads) gave SIGNOFF PASS:

::

  PASS  slack        54 of 54 items passed, 320 s
  PASS  drc          3 of 3 items passed, 1022 s
  PASS  ir           2 of 2 items passed, 1115 s
          drop/VDD: 0.27443 % (at most 0.5), 1.92 mV at u_vel_y.u_macro (78.496, 18.048)
          drop/VSS: 0.38 % (at most 0.5), 2.66 mV at clkbuf_0__06836_ (67.014, 10.26)
  figures: synth_cells=39597 die_area_um2=15173 power_mw=122.11 setup_slack_ns=0.011613 hold_slack_ns=0.012706
  SIGNOFF PASS hb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's sign-off configuration no longer sets ``macro_mw.hb_partition``:
with the partition's GDS named right, the levels check finds this run and
the power check takes each partition's power from it.

The top from t18 to t19
-----------------------

Sign-off's slack on t18 with the new constraints (``--only
slack,clocks,electrical``) passed every port path and failed two register
paths: setup at SS by 22.3 ps at 26 endpoints from ``u_output.ex_read_ptr[0]``
to the export stream's stage registers, and capture hold at FF by 2.6 ps at
one endpoint. Flat timing of t18 with p8 (``make check-flat-timing``) found
the same setup path at -27.0 ps and met every path across the partitions'
edges. The pointer's register is clocked 117 ps after the stage registers
(73 ps of it common path), and its 1,024 loads run through a delay cell and
an INVx3 that drives 31.8 fF. One more repair on the routed database, with
the repair's extra rounds and its moves of late registers' clocks, undid
every round and left the layout as it was; it was not kept.

The attribute memories of the top had the partition's fault: the M4 to M5
vias on their M4 rails carried a 202 x 96 nm pad, 61 of them, which the
deck's M4.W.3 rule flagged on t18 once the partitions' pads were gone. Run
t19 is t18 from detailed routing on, with those vias remade in the same way
after routing. Its flow figures equal t18's (setup -30.2 ps, hold +7.8 ps on
the final report, 96,302 cells), and the deck's M4.W.3 and V6 spacing rules,
run alone on its GDS as a diagnosis, find no marker.

Sign-off of t19
---------------

A whole sign-off run on a copy of t19 with p8 (`signoff run --record`, 88
minutes at eight threads) gave SIGNOFF FAIL with 25 checks passed, among
them levels, power, sdc, constrained, exceptions, electrical, lvs, routing,
gatesim, equiv, rtl and mutants. The levels check found p8's passing run,
and the power check counted each partition with the 122.1 mW of that run.

::

  OPEN  slack        52 of 54 items passed, 1340 s
          fail setup/func/SS: -0.022296 ns, u_output.ex_read_ptr[0]$_DFF_P_/QN to u_output.u_ex_port.stage_data[52]$_DFFE_PP_/D; 26 of 42610 endpoints miss
          fail hold/capture/FF: -0.002611 ns, u_record.g_chunk[0].u_data.q[55]$_DFF_P_/QN to u_output.u_pp_port.stage_data[55]$_DFFE_PP_/D; 1 of 63147 endpoints miss
  OPEN  ir           0 of 2 items passed, 2391 s
          fail drop/VDD: 4.0556 % (at most 1.9), 28.4 mV at u_part0 (83.376, 45.177)
          fail drop/VSS: 3.2914 % (at most 1.9), 23 mV at u_part1 (254.136, 44.793)
  FAIL  clocks       15 of 18 items passed, 3954 s
          fail port_skew/func/SS/clk: 0.038799 ns (at most 0.037035), u_output.u_pp_port.stage_data[600]$_DFFE_PP_/CLK at 0.6471, mean 0.6083
  PASS  sdc          30 of 30 items passed, 3960 s
  FAIL  drc          3 of 5 items passed, 5008 s
          fail rule/M5.W.3: 48 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (69.58, 156.90)
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL columbine_hb (not signed off): 25 passed; failed: drc, clocks, record; open: ir, slack

No port path misses any more. The V6 and M4.W.3 markers are gone; the
cut pitch that cured V6 spacing left the M5 pads of the band's M2 to M7
stacks 336 nm long, an even multiple of the M5 width, and the deck's rule
alone finds 88 such edges over the whole die (none on t16). The port skew
miss is one stage register of the pair-pipeline stream that lies on a port
path, 1.8 ps outside the window at SS and 6.1 ps at TT. The record check
failed only because its pending row was still listed; the row is gone.

The groups' mean arrivals on t19 against the register nearest the mean,
from ``flow/checks/clock_arrivals.tcl`` on sign-off's database of t19
(shift was not tabled on t19):

====================  ========  =====  =====  ===========  ============
Mode, corner          Mean      Top A  Top B  Force bus    Stream ports
                                              port regs.   regs.
====================  ========  =====  =====  ===========  ============
func, SS              608.3 ps  -3.8   -3.5   +0.1         +14.0
func, FF              352.9 ps  -6.9   +1.5   -2.5         +14.0
capture, SS           576.5 ps  -3.4   -3.1   +0.5         +14.5
capture, FF           332.2 ps  -6.7   +1.8   -2.3         +14.3
====================  ========  =====  =====  ===========  ============

The stagger script met every target at the three corners (worst slot 20.3
ps at SS), with the loop locking at 12/1, 32/3 and 54/5, where the shift
constraints still hold t16's 32/5 and 56/0 at TT and FF.

Memory power counted once
-------------------------

The sign-off limits added each memory's estimate (4 mW a 1R1W, 2.5 mW a
single-port macro) on top of the macro's own Liberty power, which sign-off
counts at the workload's activity and which already exceeds the estimate
(7.3 and 3.6 mW at full rate). The corrected limits add nothing to the
partition's memories and 2.4 mW to each 64x256. Every power and IR figure
above this section, and those of runs p6 to p8 and t16 to t19, was taken
under the old count.

Sign-off's power and ir checks on p8 under the corrected limits
(`signoff run signoff/hb_partition.toml --only power,ir`, 18 minutes at four
threads):

::

  PASS  power        3 of 3 items passed, 475 s
          total: 90.61 mW on the run test=workload, mode func, corner TT
  PASS  ir           2 of 2 items passed, 587 s
          drop/VDD: 0.25614 % (at most 0.5), 1.79 mV at clkbuf_leaf_9_clk (16.74, 33.21)
          drop/VSS: 0.38 % (at most 0.5), 2.66 mV at clkbuf_0__06836_ (67.014, 10.26)

A partition draws 90.6 mW, against 122.1 mW before. Its VSS drop is the same,
since it sits at a clock buffer away from the memories.

The memory move checked by sign-off (R23)
-----------------------------------------

Before the floorplan was changed, sign-off's power and ir checks were run
on t19 with the partition's current turned over, as if its memories stood on
the port edge. Run p8's current files under the corrected limits were
mirrored about the partition's horizontal centre line, each via moved to the
nearest M6 strap of its net, and the abstract was cut into one pin a strap
piece with pins in proportion to that current (4,115 a net), as in Top power
grid, section Cutting the partition's supply straps. A scratch configuration
named that abstract, a copy of t19's DEF with the new pins joined to their
nets, and each partition at 90.611 mW (`--only power,ir`, 20 minutes at six
threads):

::

  PASS  power        total: 457.7 mW on the run test=workload, mode func, corner TT
  PASS  ir           drop/VDD: 1.4057 % (at most 1.9), 9.84 mV at u_part2 (1.247, 195.123)
                     drop/VSS: 1.2347 % (at most 1.9), 8.64 mV at clkbuf_2_0__f__017765_ (133.272, 121.5)

The move meets the top's 1.9% on both rails on t19's grid, so the side M7
straps of the grid study were not added.

Flow gate, hold margin, shift taps and supply stacks
----------------------------------------------------

The flow's gate read the stage's written constraints with both corners
loaded, so it counted every port budget from the register nearest the mean
and read -30.2 ps on the force bus, which sign-off does not see. It now
reads the flow constraints once a corner, after the parasitics, with the
mean arrival as a number, and names its worst path. On t19 it reads setup
-27.0 ps from ``u_output.ex_read_ptr[0]`` to
``u_output.u_ex_port.stage_data[52]``, sign-off's worst path, and hold +1.0
ps at ``u_output.u_ex_port.u_port/q[393]`` (SI), sign-off's worst func and
shift hold endpoint (+0.4 ps there).

The flow's hold slack was compared with sign-off's at FF over the 400 worst
endpoints of each mode on t19 (the flow's session: both corners, the
stage's constraints, the flow's extraction):

========  ======================  =====================
Mode      Flow minus sign-off,    Flow minus sign-off,
          median                  largest
========  ======================  =====================
func      1.1 ps                  9.5 ps
shift     1.0 ps                  9.5 ps
capture   1.1 ps                  11.8 ps
========  ======================  =====================

The largest differences are at the stream stage registers in capture, where
the test clock reaches them by another path than ``clk``. The capture miss
at ``u_output.u_pp_port.stage_data[55]`` read +4.7 ps in the flow and -2.6 ps
in sign-off. The top's last repair now keeps 12 ps of hold margin, against 2.

The shift constraints held t16's taps at TT and FF. They now read a
generated file, written by ``make shift-taps`` from the stagger script's
logs on the routed top, and ``make check-shift-taps`` (part of the project's
sign-off scripts) fails while the committed taps differ from the layout's.
Func and the flow keep the loop's start tap.

The deck's M5 and V6 rules, run alone on t19's GDS as a diagnosis (KLayout,
six minutes), flagged 88 M5.W.3 edges, all at the 45 five-cut M2 to M7 stacks
under the narrower M7 straps, whose M5 pad is 336 nm wide at a cut pitch of
78 nm. The same run flagged the rules that stock blocks break too (M5.W.2,
M5.S.5, V6.M7.AUX.2), which sign-off does not judge. At a cut pitch of 80 nm
the pad is 344 nm and the seven-cut pad 504 nm, past the rule's range.

Port registers' clocks
----------------------

On t19 the sign-off port skew miss was a pair-pipeline stage register at
the head or tail of a scan chain, which sign-off counts among the port
registers in func, since the scan ports are timed there too. Its whole leaf
of 41 stage registers came 34 to 37 ps after the mean by the flow's
extraction (38.8 ps by sign-off's). On t19's
own databases the placement estimate after the tree read the stream stage
registers up to 34 ps earlier than the routed and extracted layout (median
7.5 ps later). A script now moves each port register outside its window onto
the nearest leaf of the same gated branch whose registers lie within 8 ps of
the mean: after the tree on the estimate (window 20 ps), and after detailed
routing on the extracted layout (30 ps), where it routes the changed leaves
again. Run on t19's routed database, it moved ``stage_data[600]`` from +36.5
to +9.3 ps and ``stage_data[520]`` from +32.9 to +11.2 ps, and the router
left no violation.

The partition with its memories on the port edge (p9 to p10)
------------------------------------------------------------

The partition's macro script now stands the nine memories in one row on the
port edge and sizes the strip of rows above them from the port registers
and ports that it finds (Columbine-HB design specification, section
Partition outline). Three floorplans were laid out from the synthesized
netlist of p8:

- p9 fenced every port register in the strip. The layout tool put every
  buffer that repair added on a fenced register's net into the fence's
  group (594 members became 824), so the buffer trees to the multipliers
  bent back into the strip: -42.5 ps at placement, -39.4 ps after the tree.
  It was stopped there.
- p9b left the port registers free. The input registers and 120 of their
  port buffers went down to the multipliers, 9 to 89 um above the core's
  bottom, and the clock gate that they share was clocked 198 ps ahead of the
  mean arrival (183 ps in p8). Its enable comes straight from ``frc_valid``,
  and sign-off's slack (`--only slack`) failed func at SS by 8.4 ps there.
- p9c fixes the 397 input registers in the strip, in 57 slots above the axis
  column that each feeds, and leaves the output registers free. It routed at
  65.9% with a global route overflow of one track on M6 and no router
  violation. Sign-off's slack passed all 54 items.

Run p10 is p9c's routed database through the new supply-pin stages and the
final stage (``make abstract-partition``, under a minute). The current map of
the routed layout gives 86.5 mW at the workload's activity, of which the
row of regions on the port edge draws 68.53 mA, the middle row 34.22 mA and
the far row 20.89 mA, and each net gets 48 pins over its 990 strap pieces in
proportion to that current.

A whole sign-off run on p10 (`signoff run signoff/hb_partition.toml
--record`, 48 minutes at three threads) gave SIGNOFF PASS:

::

  PASS  slack        54 of 54 items passed, 996 s
          setup/func/SS: 0.00468 ns, frc_scale[20] to u_input_data.q[84]$_DFF_P_/D
          hold/func/FF: 0.012135 ns, g_lane[0].u_lane.u_check.u_stage_8.q[31]$_DFF_P_/QN to g_lane[0].u_lane.u_check.u_st...
  PASS  power        total: 90.48 mW on the run test=workload, mode func, corner TT
  PASS  ir           2 of 2 items passed, 1930 s
          drop/VDD: 0.28529 % (at most 0.5), 2 mV at _67247_ (121.77, 83.97)
          drop/VSS: 0.31957 % (at most 0.5), 2.24 mV at clkbuf_0__06826_ (66.852, 70.2)
  PASS  drc          3 of 3 items passed, 2176 s
  PASS  mutants      2 of 2 items passed, 2455 s
  figures: synth_cells=39597 die_area_um2=15173 cell_area_um2=6779.6 power_mw=90.482 setup_slack_ns=0.00468 hold_slack_ns=0.012135
  SIGNOFF PASS hb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The setup margin is thin: the worst path runs from the ``frc_scale`` port
through four hold buffers and one AND gate that synthesis shares between the
three axis columns' copies of the scale. The macros, lvs and routing checks
passed with the new supply pins, and the drop is within the partition's
0.5%. The flow's whole DRC deck was not run on p10's GDS; sign-off's drc
sampled 36 of its 170 windows.

The top on the new partition (t20)
----------------------------------

Run t20 rebuilt the top from synthesis with the per-slice read selects, the
partition of p10 (memories on the port edge, supply pins by its map), the
supply stacks' 80 nm cut pitch, the port register clock move after the tree
and after routing, and 12 ps of hold margin in the last repair. It took 13
minutes at eight threads from synthesis to GDS. Global routing left 1,220
tracks over the reserved capacity (the tightest area at the band's north-west
corner), and detailed routing left no violation. The clock move found no
port register outside its window after the tree or after routing. The
synthesized top has 160 more flops, the select copies.

The flow's gate, counting the port budgets as sign-off does, read setup
-35.2 ps at SS and hold +12.3 ps at FF. The worst setup path is no longer the
export read pointer but a half-period path from the lockup latch
``scan_lockup_u_part1_in_1``, clocked by top A's clock, into
``u_part1/scan_in[1]``. Timed in func at SS as sign-off times it, on the
flow's extraction, the latch's clock arrives at the end of a branch of five
leaf buffers (581 ps after the falling edge), and p10's view needs about 40 ps
more setup at that scan input than p8's did, since its chain head is an input
register in the strip: -30.6 ps at ``u_part1/scan_in[1]``, -14.0 to -1.9 ps
at ``u_part1/scan_in[0, 2, 3]`` and ``u_part3/scan_in[0, 1]``. Flat timing of
t20 with p10 (``make check-flat-timing``) misses the same path by 30.9 ps at
91 ends in func at SS and meets every other mode and corner.

The deck's M5 and V6 rules, run alone on t20's GDS as on t19's, find no
M5.W.3 edge (88 on t19) and no V6 spacing marker. The stagger measurement
meets every target (worst slot 33.6 ps at SS, for part1) and locks at 12/0,
32/3 and 54/5, which the taps file now holds. The shift-workload script,
with each partition fed by its own shift map, reads 0.73 mV on the partition
and 3.00 mV (VDD) and 3.24 mV (VSS) at the top at 1.0 times, 0.54% and 0.58%
at 1.25 times against 3%.

Sign-off of t20
---------------

A whole sign-off run on t20 with p10 (`signoff run signoff/columbine_hb.toml
--record`, eight threads) was stopped after 44 minutes by the machine's
memory limit: the sign-off process itself had grown to 44 GB. The run of t19
had completed on the same machine. Seventeen checks had reported:

::

  PASS  lock, size, design, placement, structure, bench (16 of 16), coverage (9 of 9), grid,
        crossings, equiv (6 of 6), macros (11 of 11), parasitics, electrical, corners, rtl, gatesim (24 of 24)
  OPEN  slack        53 of 54 items passed, 1934 s
          fail setup/func/SS: -0.031122 ns (at least 0), scan_lockup_u_part1_in_1/Q to u_part1/scan_in[1]; 13 of 42930 endpoints miss, by 0.08894 ns in all

Every other setup and hold item passed in all three modes at SS, TT and FF,
the capture hold miss of t19 among them. The export read pointer's paths no
longer appear. The macros check passed with the partition's 48-pin supply
abstract against its GDS.

A second run of the remaining checks (`--only
ir,clocks,lvs,routing,power,levels,sdc,constrained,exceptions`, twelve
threads) passed power and was stopped at 47 GB during its ir check:

::

  PASS  power        3 of 3 items passed, 1445 s
          note: each hb_partition counts with the 90.48 mW of its own run

A third run of power and ir alone (`--only power,ir`, 26 minutes at eight
threads) passed both:

::

  PASS  power        3 of 3 items passed, 1127 s
  PASS  ir           2 of 2 items passed, 1574 s
          drop/VDD: 1.1474 % (at most 1.9), 8.03 mV at clkbuf_0__017891_ (239.598, 94.77)
          drop/VSS: 1.2529 % (at most 1.9), 8.77 mV at clkbuf_6_13__f__017899_ (133.758, 151.74)
  figures: power_mw=457.8

Not judged on t20: clocks, lvs, routing, sdc, constrained, exceptions,
levels, drc, mutants and record. The top's mutant figures come
from sign-off's function checks on the same RTL (29 of 30, 20 of 20 in
control, the survivor the stagger's tap bit as on t19).
