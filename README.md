# Columbine-HB

Columbine-HB is the atom home buffer of a molecular-dynamics node chip. It
holds 1,024 home atoms, takes the summed forces of a time step at eight atoms
per cycle, integrates velocity and position in fixed point, checks each
atom's displacement since the last neighbor-list rebuild, and broadcasts the
updated atoms as 128-bit records on two 1,024-bit streams. It is built in
ASAP7 for 1.35 GHz (740 ps) at the slow corner, as four hardened partitions
(`hb_partition`, 256 atoms and nine SRAM macros each) and a top
(`columbine_hb`: input stage, attribute and scale tables, output buffer and
the clock hub with its delay-locked shift stagger).


![Columbine-HB top, routed: the band with the four partitions above and below it](doc/images/columbine_hb.png)

## Release 1.0

Release 1.0 is the design at commit 98f75ab, released with its records in
commit 8b39105, which changes documents and records only. The release run,
R1, rebuilt
both levels from a clean checkout of that commit with `make signoff`, ran
the whole sign-off of each level and the project's own scripts, and then
built the hand-off views with `make handoff` in the same checkout (the
document Release 1.0 run, in the runs folder). Its layouts are those of
runs p13 and t27, file for file, so the figures below are R1's and equal
p13's and t27's.

**The partition is signed off; the top is not.** The partition gives
SIGNOFF PASS in all three modes at SS and FF, and sign-off's release bars
pass on it (`--release`): setup +7.2 ps, hold +13.1 ps, 90.65 mW, drop
0.41% on VDD and 0.39% on VSS. The top gives SIGNOFF OPEN: 27 checks pass
(lvs, drc, routing, power 457.0 mW, ir, mutants, goals and record among
them), and three checks fail only on items that sign-off's pending list names, each
listed below with its figure, cause and the attempts made at it: slack
(capture-mode hold at one input port), clocks (port skew and slew) and
electrical (one port without a buffer). The top's release bars cannot pass
while items are open, so `--release` was not run on it. Every setup path
meets in every mode at SS, TT and FF, and hold meets in func and shift. The
top drops 1.24% on VDD and 1.21% on VSS against 1.9%. The project's stagger
measurement puts every shift slot within 32.4 ps of its place at SS, TT and
FF (83.3 ps allowed).

The release run took 5 hours on this machine, beside layout runs of later
work: both levels from RTL to GDS in 26 minutes, the partition's sign-off
in 31 minutes at six threads, the shift taps of the rebuilt top in 7, the
top's sign-off in 3 hours 29 minutes at four threads and the project's
scripts in 28. Its memory group held at most 28.1 GiB, page cache included,
and its largest process 14.6 GiB. `make signoff` ended with a failure
status, because the project's flat timing check misses by 1.1 ps (listed
below); every other part passed or stands open under its row.

## Since release 1.0

Main carries the top's flow of run t38, which went after release 1.0's open
items at their causes (the document Runs, section The top's misses at
their causes). t38 was built from the flow files of commit b5418e9; t33,
whose sign-off checks of slack, clocks and electrical are quoted, from an
earlier state of the same work that also gave the stagger loop a buffer of
its own and ran routed repair sessions for hold, which changed nothing
there. The top's whole sign-off has not been run on this flow:

- The ready ports keep their input buffers through every repair: sign-off's
  port buffer check passed on t33.
- The route step keeps the routed clock tree, and the lockup latches into
  the partitions have a leaf buffer among them: sign-off's port skew passed
  on t33 (the stream port registers 2.0 ps before to 15.3 ps after the
  mean at SS), and the latches' slew with it.
- The routed repair stage repairs setup at SS alone; one-corner hold
  sessions broke setup at SS on every run where they had something to mend.
  Capture-mode hold passed in sign-off on t33. The flow's gate reads every
  mode at SS and FF.
- Flat timing times each gate input alone, as sign-off's timer does, and
  meets every mode on t38 with p13.

Open on main: setup at SS on the ready paths (sign-off on t33: -3.3 ps at
2 ends from ``pp_ready``; t38's gate: +2.4 ps in func and +0.3 ps in the
flow's constraints), the stagger loop's clock slew (the loop's own buffer
clocked the phase detector late and was taken back), and the gate's own
shift-mode hold reading at top B's scan ports (the gate's timer, not the
design). t38's shift taps are committed (12/0, 32/5, 56/1).

The partition's abstract has one supply pin a net, which holds all 990 of
its M6 strap pieces. Sign-off traces each pin of a hardened block as a
terminal of all the block's metal that it joins, once for each instance;
with one pin the top's lvs alone peaks at 9.4 GB, where 48 pins a net took
49 GB. Sign-off then feeds each partition's current through that one pin,
so the top's drop is an estimate under sign-off's model of a pin, not under
the partition's layout (Top power grid, section One supply pin a net).

Memory power is counted once since this release of the figures: sign-off
adds nothing to a partition's memories, whose Liberty power already exceeds
the specification's estimate, and 2.4 mW to each 64x256. Figures of runs up
to p8 and t19 carried 31.5 mW more a partition (122.1 mW against 90.5 mW).

RTL freeze is declared at commit c52f707. A later RTL change needs a reason from a
report, a review finding or a failing test, given in its commit message. The
output buffer's read selects were changed after the freeze (commit f5cbc51,
for the export read pointer's -22.3 ps on run t19).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 740.7 ps at SS, every mode | partition +7.2 ps; top: every path met in every mode at SS, TT and FF, worst +4.1 ps | R1 (sign-off) |
| Hold | every mode, SS and FF | partition +13.1 ps; top: func and shift met; capture misses by 5.4 ps at FF (7 ends) and 0.5 ps at TT (1 end), from ``in_data[640]`` to its port register | R1 (sign-off) |
| Latency | at most 16 cycles | 13 cycles on both streams | bench `workload` |
| Pass | at most 144 cycles | 140 cycles | bench `workload` |
| Partition utilisation | 66% | 66.0% | R1 |
| Outline | about 1.25:1, channels at most 10 um | 337.554 x 270.0 um, 1.250:1, channels 4.008 um; die 91,140 um2 (goal 92,500), partition 15,173 um2 (goal 15,400) | R1 |
| SLVT | at most 28% of cells | 0% at both levels | project's scripts on R1 |
| Hold buffers | under 7% of cell area, all levels together | 5.59% over all levels | project's scripts on R1 |
| Scan chains | within 5%, no group over 25% | partition 6 x 1,041; top 32 chains within 0.78%, groups 13.7% (each partition), 22.2% (top A), 22.9% (top B), 24 lockup latches | project's scripts on R1 |
| Stagger slots | k T/6 within 83.3 ps, high time 45 to 55% | within 32.4 ps at SS, TT and FF (top A +6.6, top B +19.0 ps at SS); high times 50.2 to 50.9%; taps 12/0, 32/5, 56/0 | project's scripts on R1 |
| Static IR, partition | 0.5% | 0.41% (VDD), 0.39% (VSS) | R1 (sign-off) |
| Static IR, top | 1.9% | 1.24% on VDD and 1.21% on VSS, with each partition at 90.65 mW; with the partition's 0.41% and 0.39%, 1.65% and 1.60% against 2.4% | R1 (sign-off) |
| Shift-workload IR | 3% at 1.25 x, both levels | top 0.47% (VDD), 0.63% (VSS); partition 0.60 mV (VDD), 0.57 mV (VSS) at 1.0 x | project's scripts on R1 |
| Power | about 91 mW a partition | 90.65 mW a partition (workload, TT); top 457.0 mW (workload, TT) | R1 (sign-off) |
| Cells | about 70,000 a partition, 30,000 top | partition 39,597 synthesized, 49,070 routed; top 94,771 routed | R1 (sign-off) |
| Mutants | 85% of 30, 70% of 20 in control | top 29/30 and 20/20; partition 30/30 and 19/20 | R1 (sign-off) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | R1 (sign-off) |

`LANES` is 2, the top of its range, because the partition synthesizes to
about 40,000 cells against the estimated 70,000. No logic was added to reach
the estimate. Figures that rest on the SRAM models are estimates, because
the macros have typical views only.

The top's port budgets count from the mean clock arrival at its registers.
Sign-off's constraints, the flow's gate and its routed repair stage add that
mean as a number in each corner's session. The flow's other stages time two
corners at once, count from the register nearest the mean, and correct the
budgets by that register's distance from the mean (Runs, section The
flow's port budgets and the routed repair).

## What is closed and what is open

Closed in release 1.0:

- RTL of both levels, with the reference model and a self-checking
  testbench of twelve runs. Sign-off's lock, design, bench, coverage and
  mutant checks pass at both levels.
- The partition, from RTL to GDS on its 166.752 x 90.99 um outline with its
  memories on the port edge, with SIGNOFF PASS in all three modes at SS and
  FF and sign-off's release bars passing (R1), with one supply pin a net
  over its 990 strap pieces.
- The top's whole sign-off on this machine from a clean checkout (R1, four
  threads), with lvs, drc, routing, power, ir and every setup path passing.
- At the top: the pp stream's output ports and the lockup latch paths, the
  shift slots of both top groups, the flow's gate (+5.4 ps setup, +12.2 ps
  hold), SLVT, hold-buffer share, chains, shift-workload IR, equivalence
  of both levels' netlists with their RTL, the shift simulations through
  the chains of both levels, and the floorplan and scan targets.
- The hand-off views, each checked against the layout that it comes from
  (doc/integration.rst).

Open in release 1.0 (each stands in sign-off's pending list, or in the
project's, with its figure and cause):

- Top hold in capture mode: -5.4 ps at FF (7 ends) and -0.5 ps at TT (1
  end), from ``in_data[640]`` to its port register. The flow's constraints
  leave out the ports' test budgets of capture mode. Attempt: a routed
  repair session with capture mode's own constraints mended it on t27's
  layout (-4.9 to +12.0 ps, run t28), tried only together with the port
  buffer below and taken back with it.
- Top electrical check, port buffers: the ``pp_ready`` port meets an OA21
  of its ready tree beside its buffer; the repair after global routing put
  it there. Attempts (runs t28 and t29): a buffer on the routed layout
  (415 buffers and -179.1 ps; then -36.7 ps; then a BUFx12f, which cost the
  ready tree 20 ps, -16.0 ps), and every port net kept from the repairs
  after placement (98 detailed-route violations).
- Top clock port skew: 90 pp stream port registers at SS (96 at TT and FF)
  up to 61.0 ps after the mean arrival (limit 37.0 ps). The route step
  moved 24 leaves of port registers whole onto other parent nets although
  their registers lay inside their window; one, expected 1.0 ps from its
  target, came 51 ps after it once routed. Attempt: moving only leaves
  with a register outside its window (run t30) left the routed repair at
  -8.7 ps setup at SS, and was not kept.
- Top clock slew at 96 register clock pins, up to 70.4 ps at TT against 60
  ps in every mode: the six lockup latches of u_part1 (70.4 ps), 29
  registers of the stagger loop on the delay line's root net, which the
  tree leaves as drawn (63 to 69 ps), and 61 pp stream port registers
  (60.1 to 63.0 ps). No attempt was made before the release.
- Flat timing (the project's own check): -1.1 ps at SS at the four
  partitions' ``chk_flag`` registers, on the partition's own path from its
  check stage 8; every path across the partitions' edges meets.
- On main since the release (run t38's flow, not yet signed off as a
  whole): setup at SS on the ready paths, which sign-off read at -3.3 ps on
  t33 and t38's gate at +2.4 ps in func and +0.3 ps in the flow's
  constraints; the stagger loop's clock slew; the gate's own shift-mode
  hold reading at top B's scan ports. The items above that t33's sign-off
  found closed are off the pending list on main (section Since release
  1.0).
- A weakness of the routed repair stage: its fast corner's session mends
  hold without seeing setup at SS. On R1 it had nothing to mend; on run
  t30 it delayed a ready path that was critical at SS, and the gate read
  -151.0 ps there.

## Building and testing

`make test` is the test command. It runs what CI runs, in two halves side
by side: sign-off's lock, design, bench, coverage and mutant checks at both
levels with the project's own simulations, and the flow at full size
(both levels through detailed routing and the routed repair stage, and the
top's GDS) with the flow gate of each level, the early sign-off of each
level's constraints, the floorplan and scan target checks and the bad
inputs of the project's checks, the SLVT, hold-buffer and chain checks, the
shift simulation through the partition's chains and the equivalence of each
level's last netlist with its RTL. `.ci/run` installs the Debian packages
it needs and calls it. A run takes 35 to 65 minutes on this machine: a
clean clone of the code of commit b5418e9, built as CI builds it with an
empty HOME, passed in 64 minutes beside other runs.

`make signoff` rebuilds every level and runs the whole sign-off and the
project's own scripts, the check of the top's shapes over the partitions
among them. It runs outside CI. The top's sign-off takes four threads
(`TOP_SIGNOFF_THREADS`); on release run R1 it took 3 hours 29 minutes
beside other runs, with the whole run's memory group at most 28.1 GiB and
its largest process 14.6 GiB. It runs only
once the committed shift taps are found to be those of the rebuilt layout
(`make shift-taps` writes them). `make handoff` builds the views for chip
integration into `build/handoff` (the integration notes list them). Other
targets are listed by `make help`.

The build needs these tools on the machine:

- `signoff`, the sign-off command, which is the project's sign-off. Only
  its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD,
  KLayout, Verilator and Python 3.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which also says which tool runs each step.

All results go to `build/`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `macros/` | behavioural models of the SRAM macros |
| `model/` | reference model used by the testbench |
| `tb/` | top-level testbench |
| `tests/` | the project's own simulations and the bad inputs of its checks |
| `flow/` | constraints by mode, layout scripts of each level, own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tools/` | tool commands, synthesis script, hooks and simulation rules |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of the layout runs, their records and sign-off figures |

The specification is `doc/specification.rst`, the interface (ports, words,
reset, test modes) is `doc/interface.rst`, the review of the plan is
`doc/design_review.rst`, and the notes for chip integration are
`doc/integration.rst`. The picture above is made by `make doc-images`.
