Runs
====

Every layout run that decided something is listed here, newest last. Slacks
are at the slow corner (SS) with 5% derates and the clock uncertainty, by the
flow's own timing unless the row says otherwise. Hold is the worse of the
two corners where both were read. Area is the standard-cell area without
fill, taps or macros. Overflow is the global router's count of tracks over
capacity, before detailed routing. DRC is the router's violation count after
detailed routing.

==========  ============  ==================  ========  ========  =======  ========  =====  ===========  =====
Run         Level         Stage reached       WNS ps    TNS ps    Hold ps  Overflow  DRC    Area um2     Util
==========  ============  ==================  ========  ========  =======  ========  =====  ===========  =====
p1          hb_partition  final (GDS)         +8.4      0         +10.9    2         0      6,894        65.6%
p2          hb_partition  final (GDS)         -46.7     -21,639   +16.1    1         0      6,955        66.0%
p3          hb_partition  final (GDS)         +13.9     0         +13.4    1         0      6,874        65.4%
t1          columbine_hb  placement           +15.9     0         +26.8    n/a       n/a    9,970        94.4%
==========  ============  ==================  ========  ========  =======  ========  =====  ===========  =====

The top's utilisation counts the four partitions as macros over its core.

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
