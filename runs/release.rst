Release 1.0 run
===============

Release 1.0 is the design as it stood at commit 98f75ab: the flow files of
commit 3baa21d, from which runs p13 and t27 were made, with later commits
that changed records and notes only. The release run rebuilt both levels
from a clean checkout of that commit and signed them off, as `make signoff`
does, and the hand-off views were then built from the same checkout.

The run
-------

A clone of main at 98f75ab, with an empty build folder, ran `make signoff`
in a memory group of its own (36 GiB limit) at the thread counts that the
README gives: six for the layout steps and the partition's sign-off
(``THREADS``), four for the top's sign-off (``TOP_SIGNOFF_THREADS``).
Layout runs of the next release's work went beside it in other checkouts,
in a second memory group, at eight threads or fewer.

==========================================  ==========  ==========  ===========
Step                                        Start       End         Minutes
==========================================  ==========  ==========  ===========
partition, RTL to GDS and views             03:39:38    03:43:55    4.3
top, RTL to GDS                             03:43:55    04:05:01    21.1
partition sign-off, six threads             04:05:01    04:36:18    31.3
shift taps of the rebuilt top (3 corners)   04:36:18    04:42:52    6.6
top sign-off, four threads                  04:42:52    08:11:50    209.0
project's scripts                           08:11:50    08:39:24    27.6
==========================================  ==========  ==========  ===========

Times are UTC on 27 December 2026, from the build files and the sign-off
logs. Within the top's build the longest steps were detailed routing with
its last repair (7.2 minutes), the clock tree (4.0) and global routing
(2.0); within the partition's, the clock tree (1.0). The memory group held
at most 28.1 GiB, page cache included, and at most 20.9 GiB of process
memory by its samples every 20 seconds; its largest single process held
14.6 GiB. The top's sign-off took 3 hours 29 minutes, where t27's took 2
hours 45 minutes at the same four threads with less beside it.

`make signoff` exited with a failure status after 4 hours 59 minutes,
because the project's flat timing check missed by 1.1 ps at SS, as on t27
(listed). Sign-off's verdicts, from the run's log::

  SIGNOFF PASS hb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: ... power_mw=90.649 period_ns=0.7407 setup_slack_ns=0.007168 hold_slack_ns=0.013133 timed_endpoints=46046
  OPEN  electrical   18 of 19 items passed
  OPEN  slack        52 of 54 items passed
  OPEN  clocks       12 of 18 items passed
          fail port_skew/func/SS/clk: 0.06101 ns (at most 0.037035), u_output.u_pp_port.u_port/q[315]; 90 of 4892 port registers over [open: ...]
          fail slew/func/TT: 70.374 ps (at most 60), scan_lockup_u_part1_in_0/CLK; 96 of 20609 pins over [open: ...]
  PASS  lvs (1703 s), drc (12536 s), routing, power, ir, mutants, gatesim, equiv, rtl, sdc, constrained, record ...
  figures: ... power_mw=457.03 period_ns=0.7407 setup_slack_ns=0.004085 hold_slack_ns=-0.005378 timed_endpoints=1.3191e+05
  SIGNOFF OPEN columbine_hb (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The project's scripts in the same run::

  slvt_share: SLVT 0 of 276255 cells, 0.00% (target 28% at most)
  hold_area: all levels 2299.2 of 41153.4 um2, 5.59% (target under 7%)
  scan_chains: 32 of 32 chains, 1412 to 1434 flops, 0.78% from the mean at most; groups 13.7% to 22.9%; 24 lockup latches
  test-scan-partition: 26 passed, 0 failed; test-scan-top: 130 passed, 0 failed
  stagger.tcl: slow, typical and fast met the start range, the lock point, the six slots and the high times
  check-flat-timing: func slow -1.1 ps at 4 ends (listed); every other mode and corner met
  shift_ir.tcl: VDD 3.26 mV (0.47%), VSS 4.41 mV (0.63%) at 1.25 x, limit 21.00 mV (3%)
  equiv-top: the top's netlist equals its RTL (290 s)
  over_partitions: the top draws nothing below M6 over any of 4 instances

Comparison with p13 and t27
---------------------------

The rebuilt layouts are those of p13 and t27. The DEF, netlist and SPEF of
each level are equal byte for byte to the recorded runs' files, and the
GDS files differ only in the dates of their library and cell records (a
hash of the GDS with those dates cleared is equal). Every figure below
therefore equals its recorded value, and the comparison shows no
difference to explain.

=================================  ==========================  ==========================
Item                               p13 and t27 (recorded)      R1
=================================  ==========================  ==========================
partition verdict                  SIGNOFF PASS, 28 checks     SIGNOFF PASS, 29 checks
                                                               (record too, without
                                                               ``--record``)
top verdict                        SIGNOFF FAIL, 26 checks;    SIGNOFF OPEN, 27 checks;
                                   slack, clocks, electrical   slack, clocks, electrical
                                   failed (rows written        open under their rows,
                                   after the run)              record passes
partition setup, hold (SS, FF)     +7.2, +13.1 ps              +7.2, +13.1 ps
top setup (worst, every mode)      +4.1 ps                     +4.1 ps
top hold, capture at FF and TT     -5.4 ps (7), -0.5 ps (1)    -5.4 ps (7), -0.5 ps (1)
power, partition and top (TT)      90.65 mW, 457.0 mW          90.65 mW, 457.0 mW
drop VDD, VSS: partition           0.41%, 0.39%                0.41%, 0.39%
drop VDD, VSS: top                 1.24%, 1.21%                1.24%, 1.21%
cells: partition, top (routed)     49,070, 94,771              49,070, 94,771
mutants: top, partition            29/30 and 20/20,            29/30 and 20/20,
                                   30/30 and 19/20             30/30 and 19/20
chains                             within 0.78%, groups        within 0.78%, groups
                                   13.7% to 22.9%, 24 lockups  13.7% to 22.9%, 24 lockups
stagger, worst slot                32.4 ps; taps 12/0, 32/5,   32.4 ps; taps 12/0, 32/5,
                                   56/0                        56/0
hold buffers, all levels           5.59%                       5.59%
SLVT                               0%                          0%
shift-workload IR, top             0.47%, 0.63%                0.47%, 0.63%
flat timing, func SS               -1.1 ps (4 ends)            -1.1 ps (4 ends)
scan shift simulations             26/26, 130/130              26/26, 130/130
=================================  ==========================  ==========================

Each level's verdict counts one check more because R1 ran without
``--record``: its record check compared the run's figures with
runs/signoff.csv, which p13's and t27's runs wrote, and passed. The top's
verdict is OPEN where t27's was FAIL because the pending rows for its three
failing checks were written after t27's run. Nothing else differs.

Release bars
------------

`signoff run signoff/hb_partition.toml --release` ran on R1's partition
(four threads, its own output folder, 08:28 to 09:08 UTC, 40 minutes):
every check passed with nothing open, and its report marks the run as a
release run::

  PASS  lock, placement, size, structure, grid, design, equiv, crossings, lvs, rtl, macros, parasitics,
        electrical, slack, corners, routing, coverage, bench, power, ir, gatesim, mutants, drc,
        exceptions, constrained, clocks, sdc, goals, record
  figures: ... power_mw=90.649 period_ns=0.7407 setup_slack_ns=0.007168 hold_slack_ns=0.013133
  SIGNOFF PASS hb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top has items open under sign-off's pending list, so its release bars
cannot pass, and `--release` was not run on it.

Hand-off
--------

`make handoff` ran in the same checkout: the GDS, netlist, abstract,
timing, parasitics and constraints views from 05:04 to 05:28 beside the
top's sign-off (24 minutes), and the IR and stagger reports, which read the
sign-off's and the scripts' results, after the run (1 minute). It ended
with ``handoff: every view is in build/handoff``. Each view that the
integration notes list was then looked for in build/handoff and found, not
empty: 28 files (two GDS, two netlists, the LEF, nine Liberty views, two
SPEF, nine constraint files with the tester's rules, two IR reports and the
stagger report). The views' own checks::

  gds_view: the top holds the block's own layout (188 cells under hb_partition, the same shapes)
  netlist: columbine_hb.v has 4 instances of hb_partition; hb_partition.v has 6246 scan flops
  abstract_view.tcl: the LEF matches the routed layout (481 of 481 pins; 990 M6 shapes in 1 pin a net join into 33 straps)
  model_compare.tcl: the model agrees with flat timing within 5 ps (largest difference 4.0 ps, func at TT)
  handoff-timing-bad: the check failed its bad input, as it must
