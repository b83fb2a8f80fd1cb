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

**Status: not signed off, and release 1.0 is not made.** The partition
gives SIGNOFF PASS in all three modes at SS and FF in a whole, recorded
sign-off run (run p12: setup +7.2 ps, hold +13.1 ps, 90.65 mW, drop 0.41%
on VDD and 0.39% on VSS). The top is routed on the 1.25:1 die with no router
violation (run t25), but its whole sign-off does not fit the machine: at
four threads with nothing else running, sign-off's own process grew to 48.1
GB and the machine stopped it after 38 minutes, when the eleven checks that
had reported had passed. Its lvs check alone then grew to 49.0 GB and was
stopped too. The other checks were judged in runs of their own (`--only`),
the stand-in that the pending list's 'tool:' rows name. Of those, slack and
clocks miss. Setup at the pp stream's output ports misses by 5.7 ps at SS (5
of 2,087 output ends), and hold at one scan input of the pp stream's spare
registers by 1.1 ps (SS) to 3.9 ps (FF) in every mode. The clock slew at 73
stream port registers reaches 71.1 ps at TT against 60 ps; the route step had
moved them onto leaves near the mean arrival. Every register-to-register
setup path meets, the lockup latch paths that missed by 31.1 ps on t20
among them. The top drops 1.42% on VDD and 1.22% on VSS, within its 1.9%.
The project's stagger measurement puts top B's shift slot 110.6 ps early at
SS on t25, against 83.3 ps allowed.

Figures come from runs p12 and t25 and their sign-off runs. Run p12 was
made from the files of commit 06a5a01 and run t25 from those of commit
56a4401. Sign-off of p12 read the files of 06a5a01. Sign-off of t25 read
those of commit c7e67b2, which adds the stagger taps generated from t25, the
four-thread setting, the records and the pending rows; its later runs of
their own read the pending rows of the later commits. A clean checkout of c7e67b2, built as CI builds it with an
empty HOME, gave the same flow gates as p12 and t25 (partition setup +9.7 ps
and hold +14.2 ps, top setup -7.4 ps and hold -3.4 ps, both listed) and
passed in 38 minutes, beside a sign-off run. The top's bench, coverage and
mutant figures come from sign-off on t25, whose RTL is that of commit
f5cbc51. The runs are described in the document Runs, and the top's grid
and its drop in Top power grid, both in the runs folder.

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
| Clock, setup | 740.7 ps at SS, every mode | partition +7.2 ps (sign-off, all modes, SS and FF); top: every register path met in every mode at SS and FF, the output ports miss by 5.7 ps in func at SS at 5 of 2,087 ends (pp stream) | p12, t25 |
| Hold | every mode, SS and FF | partition +13.1 ps; top misses by 1.1 ps (SS) to 3.9 ps (FF) in every mode at one scan input of the pp stream's spare registers (1 to 4 ends) | p12, t25 |
| Latency | at most 16 cycles | 13 cycles on both streams | bench `workload` |
| Pass | at most 144 cycles | 140 cycles | bench `workload` |
| Partition utilisation | 66% | 66.0% | p12 |
| Outline | about 1.25:1, channels at most 10 um | 337.554 x 270.0 um, 1.250:1, channels 4.008 um; die 91,140 um2 (goal 92,500), partition 15,173 um2 (goal 15,400) | t25, p12 |
| SLVT | at most 28% of cells | 0% at both levels | check-slvt on t25, p12 |
| Hold buffers | under 7% of cell area, all levels together | 4.11% over all levels | check-hold on t25, p12 |
| Scan chains | within 5%, no group over 25% | partition 6 x 1,041; top 32 chains within 0.78%, groups 13.7% (each partition), 22.2% (top A), 22.9% (top B), 24 lockup latches | check-chains on t25 |
| Stagger slots | k T/6 within 83.3 ps, high time 45 to 55% | at SS top B's slot 110.6 ps early (missed); TT and FF met; high times 49.8 to 50.7%; taps 11/2, 32/4, 56/0 | stagger script on t25 |
| Static IR, partition | 0.5% | 0.41% (VDD), 0.39% (VSS) | p12 |
| Static IR, top | 1.9% | 1.42% (VDD), 1.22% (VSS), with each partition at 90.65 mW; with the partition's 0.41% and 0.39%, 1.83% and 1.61% against 2.4% | t25 (`--only`) |
| Shift-workload IR | 3% at 1.25 x, both levels | top 0.55% (VSS), 0.51% (VDD); partition 0.60 mV (VDD), 0.57 mV (VSS) at 1.0 x | shift IR script on t25, p12 |
| Power | about 91 mW a partition | 90.65 mW a partition (workload, TT) | p12 |
| Cells | about 70,000 a partition, 30,000 top | partition 39,597 synthesized, 49,070 routed; top 84,997 routed | p12, t25 |
| Mutants | 85% of 30, 70% of 20 in control | top 29/30 and 20/20; partition 30/30 and 19/20 | sign-off of t25 (`--only`) and of p12 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off of t25, p12 |

`LANES` is 2, the top of its range, because the partition synthesizes to
about 40,000 cells against the estimated 70,000. No logic was added to reach
the estimate. Figures that rest on the SRAM models are estimates, because
the macros have typical views only.

The top's port budgets count from the mean clock arrival at its registers.
Sign-off's constraints and the flow's gate add that mean as a number in each
corner's session. The flow's own stages, which time two corners at once,
count from the register nearest the mean (Runs, section Clock arrivals on
t16).

## What is closed and what is open

Closed:

- RTL of both levels, with the reference model and a self-checking
  testbench of twelve runs. Sign-off's lock, design, bench, coverage and
  mutant checks pass at both levels.
- The partition, from RTL to GDS on its 166.752 x 90.99 um outline with its
  memories on the port edge, with SIGNOFF PASS in all three modes at SS and
  FF in a whole run (p12, recorded with sign-off's figures in the runs
  folder). Its scan chains start at the free flop nearest each scan input.
- The partition's supply pins, 48 a net, made by its own flow from its own
  current map, so that the layout, GDS, LEF, netlist and views agree.
- At the top on t25: every register-to-register path in every mode at SS
  and FF, the lockup latch paths into the partitions' scan inputs among them
  (+59.6 ps at the flow's gate, -35.2 ps on t20), and the top's IR (1.42%
  VDD, 1.22% VSS). Sign-off's lock, size, structure, design, grid,
  crossings, equiv, placement, coverage, bench and rtl checks pass in the
  whole run that was stopped, and its macros, gatesim, parasitics,
  electrical, corners, power, mutants, ir, exceptions, constrained, sdc,
  levels, routing, drc and goals checks (latency 13 cycles, pass 140
  cycles, die 91,140 um2) in runs of their own.
- The shift taps generated from the layout (t25), the flow's gate counting
  the port budgets as sign-off does, the chains, SLVT, hold-buffer share and
  shift-workload IR (0.51% VDD, 0.55% VSS at the top at 1.25 times).

Open (each of sign-off's misses, and each miss of the flow's gate and of
flat timing, stands in sign-off's pending list with its figure and cause):

- Top setup at the pp stream's output ports in func at SS: -5.7 ps at
  ``pp_data[1000]``, 5 of 2,087 output ends (flat timing -5.4 ps at 8 ends,
  the flow's gate -7.4 ps). After routing, a region of the stream port
  registers' tree came 50 to 68 ps after the mean; the route step moves 53 of
  them onto leaves near the mean, and their paths to the pins keep seven
  buffers. Runs t23 and t24 read -68.3 and -18.0 ps there.
- Top hold at one scan input of the pp stream's spare registers, from
  ``u_output.u_pp_port.stage_data[728]`` to ``u_spare/q[222]``: -1.1 ps at
  SS, -1.4 ps at TT and -3.9 ps at FF in every mode (1 to 4 ends). The
  route step's last repair undid the round that mended it, because that
  round lost setup by the repair's own reading with both corners in one
  session.
- The top's shift stagger at SS: top B's slot lies 110.6 ps before 4T/6,
  against 83.3 ps; 87.7 ps of it is top B's tree, whose insertion came out
  about 87 ps shorter than the partitions'. TT and FF meet. This is the
  project's own check (the stagger script), not one of sign-off's.
- Top clock slew at 73 stream port registers: 71.1 ps at TT against 60 ps
  in every mode (``u_output.u_pp_port.u_port/q[854]`` the worst). The route
  step moved these registers onto leaves near the mean arrival up to 46 um
  away, which cured their late clocks (the output setup above) but gave
  them long clock wires.
- The top's whole sign-off does not fit the machine: at four threads with
  nothing else running, sign-off's own process grew to 48.1 GB and was
  stopped after 38 minutes, and its lvs check alone grew to 49.0 GB and was
  stopped after 30 (see Runs, section Sign-off memory). Two 'tool:' rows
  say so. The other checks were judged in runs of their own; lvs has no
  sign-off verdict at the top, and the flow's gate (every signal net routed,
  no router violation, no supply pin off its net) stands in for it. Goals
  passes in a run with the bench and placement checks whose figures it
  reads, and routing and drc pass in a run of their own (the deck on 191 of
  the die's 952 windows); record was not run.
- Release 1.0: `make signoff` from a clean checkout and sign-off's
  `--release` were not run, because the top is not signed off.

## Building and testing

`make test` is the test command. It runs what CI runs, in two halves side
by side: sign-off's lock, design, bench, coverage and mutant checks at both
levels with the project's own simulations, and the flow at full size
(both levels through detailed routing, and the top's GDS) with the flow
gate of each level, the early sign-off of each level's constraints, the
floorplan and scan target checks, the SLVT, hold-buffer and chain checks,
the shift simulation through the partition's chains and the equivalence of
each level's last netlist with its RTL. `.ci/run` installs the Debian
packages it needs and calls it. A run takes 35 to 60 minutes on this
machine (38 minutes for a clean checkout of c7e67b2).

`make signoff` rebuilds every level and runs the whole sign-off and the
project's own scripts. It runs outside CI. The top's sign-off takes four
threads (`TOP_SIGNOFF_THREADS`), and on this machine it does not complete
(see the status above). `make handoff` builds the views
for chip integration into `build/handoff` (the integration notes list them).
Other targets are listed by `make help`.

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
