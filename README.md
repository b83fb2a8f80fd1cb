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

**Status: not signed off, and release 1.0 is not made.** The partition gives
SIGNOFF PASS in all three modes at SS and FF in a whole, recorded sign-off
run (run p13, p12's layout with one supply pin a net: setup +7.2 ps, hold
+13.1 ps, 90.65 mW, drop 0.41% on VDD and 0.39% on VSS). The top (run t27)
now goes through its whole sign-off on this machine, recorded, at four
threads in at most 25.7 GB (its largest process 14.9 GB) of memory: it gives
SIGNOFF FAIL, with 26 checks passed (lvs, drc, routing, power, ir, mutants
and goals among them) and three failing: slack (hold in capture mode at one
input port), clocks (port skew and slew) and electrical (one port without a
buffer), each listed below. Their pending rows were written after the run;
with them, slack and electrical read OPEN in a run of their own, and clocks
was not run again. Every setup path meets in every mode at SS,
TT and FF, the pp stream's output ports and the lockup latch paths among
them, and hold meets in func and shift. The top drops 1.24% on VDD and 1.21%
on VSS against 1.9%. The project's stagger measurement puts every shift slot
within 32.4 ps of its place at SS, TT and FF (83.3 ps allowed).

What moved since t25 (the document Runs, sections Partition pins and
sign-off memory, The flow's port budgets and the routed repair, and Sign-off
of t27):

- The partition's abstract has one supply pin a net in place of 48. Sign-off
  traces each pin of a hardened block as a terminal of all the block's metal
  that it joins, once for each instance; with one pin the top's lvs alone
  peaked at 9.4 GB and passed, with 13 it outgrew 42 GiB and with 48 it
  reached 49 GB. The price is the current model: sign-off now feeds each
  partition's current through one pin, and the current that the top's vias
  pass over a partition, by region, differs from the partition's own map by
  up to 16.5 points (up to 10.0 with 48 pins). The top's drop is therefore
  an estimate under sign-off's model of a pin, not under the partition's
  layout (Top power grid, section One supply pin a net).
- The flow counts the port budgets as sign-off does, and a routed repair
  stage times one corner a session; the pp stream's port registers move by
  whole leaves (which gave the port skew miss below), and the top groups'
  shift slots are balanced with buffers.

Figures come from runs p13 and t27 and their sign-off runs. Both runs were
made from the files of commit d89f836. Sign-off of p13 read those files;
sign-off of t27 read those of commit 3baa21d, which adds the shift taps
generated from t27, and whose pending list then held only the flat timing
row; the rows for t27's sign-off misses were written after that run. Clean
checkouts of f002b7b and of a8450a8, whose flow files equal those of
3baa21d (later commits tried flow changes and took them back, and changed
records and notes), built as
CI builds them with an empty HOME, passed in 54 and 55 minutes, and their
flow gates equal p13's and t27's (partition +9.7 and +14.2 ps, top +5.4 and
+12.2 ps). The top's bench,
coverage and mutant figures come from sign-off on t27, whose RTL is that of
commit f5cbc51. The runs are described in the document Runs, and the top's
grid and its drop in Top power grid, both in the runs folder.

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
| Clock, setup | 740.7 ps at SS, every mode | partition +7.2 ps; top: every path met in every mode at SS, TT and FF, worst +4.1 ps (sign-off, every mode and corner) | p13, t27 (sign-off) |
| Hold | every mode, SS and FF | partition +13.1 ps; top: func and shift met; capture misses by 5.4 ps at FF (7 ends) and 0.5 ps at TT (1 end), from ``in_data[640]`` to its port register | p13, t27 (sign-off) |
| Latency | at most 16 cycles | 13 cycles on both streams | bench `workload` |
| Pass | at most 144 cycles | 140 cycles | bench `workload` |
| Partition utilisation | 66% | 66.0% | p13 |
| Outline | about 1.25:1, channels at most 10 um | 337.554 x 270.0 um, 1.250:1, channels 4.008 um; die 91,140 um2 (goal 92,500), partition 15,173 um2 (goal 15,400) | t27, p13 |
| SLVT | at most 28% of cells | 0% at both levels | check-slvt on t27, p13 |
| Hold buffers | under 7% of cell area, all levels together | 5.59% over all levels | check-hold on t27, p13 |
| Scan chains | within 5%, no group over 25% | partition 6 x 1,041; top 32 chains within 0.78%, groups 13.7% (each partition), 22.2% (top A), 22.9% (top B), 24 lockup latches | check-chains on t27 |
| Stagger slots | k T/6 within 83.3 ps, high time 45 to 55% | within 32.4 ps at SS, TT and FF (top A +6.6, top B +19.0 ps at SS); high times 50.2 to 50.9%; taps 12/0, 32/5, 56/0 | stagger script on t27 |
| Static IR, partition | 0.5% | 0.41% (VDD), 0.39% (VSS) | p13 |
| Static IR, top | 1.9% | 1.24% on VDD and 1.21% on VSS, with each partition at 90.65 mW; with the partition's 0.41% and 0.39%, 1.65% and 1.60% against 2.4% | t27 |
| Shift-workload IR | 3% at 1.25 x, both levels | top 0.47% (VDD), 0.63% (VSS); partition 0.60 mV (VDD), 0.57 mV (VSS) at 1.0 x | shift IR script on t27, p13 |
| Power | about 91 mW a partition | 90.65 mW a partition (workload, TT); top 457.0 mW (workload, TT) | p13, t27 |
| Cells | about 70,000 a partition, 30,000 top | partition 39,597 synthesized, 49,070 routed; top 94,771 routed | p13, t27 |
| Mutants | 85% of 30, 70% of 20 in control | top 29/30 and 20/20; partition 30/30 and 19/20 | sign-off of t27 and of p13 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off of t27, p13 |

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

Closed:

- RTL of both levels, with the reference model and a self-checking
  testbench of twelve runs. Sign-off's lock, design, bench, coverage and
  mutant checks pass at both levels.
- The partition, from RTL to GDS on its 166.752 x 90.99 um outline with its
  memories on the port edge, with SIGNOFF PASS in all three modes at SS and
  FF in a whole recorded run (p13), with one supply pin a net over its 990
  strap pieces.
- The top's whole sign-off on this machine (t27, four threads, 2 hours 45
  minutes, its memory group at most 25.7 GB and its largest process 14.9
  GB), with lvs passing at the top for the first time since t19, and its
  figures recorded in runs/signoff.csv.
- At the top on t27: every functional path in every mode and corner, the
  pp stream's output ports (5.7 ps short on t25) and the scan input of the
  pp spare registers (3.9 ps short on t25) among them; the shift slots of
  both top groups (top B 110.6 ps early on t25); the flow's gate (+5.4 ps
  setup, +12.2 ps hold); SLVT, hold-buffer share, chains,
  shift-workload IR, equivalence of both levels' netlists with their RTL,
  the shift simulations through the chains of both levels, and the
  floorplan and scan targets.

Open (each of sign-off's misses, and each miss of flat timing, stands in
sign-off's pending list with its figure and cause):

- Top hold in capture mode: -5.4 ps at FF (7 ends) and -0.5 ps at TT (1
  end), from ``in_data[640]`` to its port register. The flow's constraints
  leave out the ports' test budgets of capture mode; a third routed repair
  session with capture mode's own constraints mended it on t27's layout
  (-4.9 to +12.0 ps) but was tried only together with the port buffer
  below and was taken back with it.
- Top electrical check, port buffers: the ``pp_ready`` port meets an OA21
  of its ready tree with no buffer between; the repair after global routing
  put it there. A buffer added on the routed layout cost the ready tree 20
  ps that the last repair could not win back (-16.0 ps), and keeping every
  port net from the repairs after placement left the detailed route with 98
  violations (runs t28 and t29).
- Flat timing (the project's own check): -1.1 ps at SS at 4 ends inside
  u_part2 and u_part0, on the partition's own path from its check stage 8
  to ``chk_flag``, which the partition alone meets by +7.2 ps in its own
  sign-off; every path across the partitions' edges meets.
- Top clock port skew: 90 pp stream port registers at SS (96 at TT and FF)
  up to 61.0 ps after the mean arrival (limit 37.0 ps). The route step moved
  24 leaves of port registers whole onto other parent nets although all
  their registers lay inside their window; one of them, expected 1.0 ps from its target, came
  51 ps after it once routed. Limited to leaves with a register outside
  its window, the move on run t30 left the routed repair stage at -8.7 ps
  setup at SS, and that change was not kept (Runs, section Sign-off of t27,
  and the tries after it).
- Top clock slew at 96 register clock pins, up to 70.4 ps at TT against 60
  ps in every mode: the six lockup latches of u_part1 (70.4 ps), 29
  registers of the stagger loop on the delay line's root net, which the tree
  leaves as drawn (63 to 69 ps), and 61 pp stream port registers (60.1 to
  63.0 ps).
- A weakness of the routed repair stage: its fast corner's session mends
  hold without seeing setup at SS. On t27 it had nothing to mend; on run
  t30 it delayed a ready path that was critical at SS, and the gate read
  -151.0 ps there. The gate after the stage is what shows it.
- Release 1.0: `make signoff` from a clean checkout, sign-off's `--release`
  and `make handoff` were not run; they are the next working day's first
  job, on this commit's files.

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
it needs and calls it. A run takes 35 to 60 minutes on this machine (55
minutes for a clean checkout of a8450a8).

`make signoff` rebuilds every level and runs the whole sign-off and the
project's own scripts, the check of the top's shapes over the partitions
among them. It runs outside CI. The top's sign-off takes four threads
(`TOP_SIGNOFF_THREADS`); on run t27 it took 2 hours 45 minutes, with its
memory group at most 25.7 GB and its largest process 14.9 GB. It runs only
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
