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
gives SIGNOFF PASS in all three modes at SS and FF on its new floorplan, with
its memories on the port edge and its supply pins made by its own flow (run
p10). The top is routed on the 1.25:1 die with no router violation (run
t20). Its whole sign-off run was stopped by the machine's memory limit (48
GiB) after 17 checks, which passed but for one miss in slack: setup in func at
SS, -31.1 ps at 13 half-period paths from the scan lockup latches into two
partitions' scan inputs. A second run of the rest (`--only`) passed power and
was stopped by the same limit during ir. A third run of power and ir alone
passed both: the top drops 1.15% on VDD and 1.25% on VSS, within its 1.9%.
Clocks, lvs, routing, sdc, constrained, exceptions, levels, drc, mutants and
record were not judged on t20 (see below).

Figures come from runs p10 and t20 and their sign-off runs. Run p10 was
made from the files of commit 1e86b7d, run t20 from those of commit
629c985, and sign-off of both read the files of commit ccf19e2, which adds
only the stagger taps generated from t20 and the pending rows. A clean
checkout of ccf19e2, built as CI builds it with an empty HOME, gave the same
flow gates as p10 and t20 (partition setup +1.4 ps and hold +12.7 ps, top
setup -35.2 ps and hold +12.3 ps) and passed in 59 minutes, with other runs
beside it. The top's bench, coverage and mutant figures come from sign-off's
function checks on the RTL of commit f5cbc51, which t20 was built from. The
runs are described in the document Runs, and the top's grid and its drop
in Top power grid, both in the runs folder.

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
| Clock, setup | 740.7 ps at SS, every mode | partition +4.7 ps (sign-off, all modes, SS and FF); top -31.1 ps in func at SS at 13 paths from the scan lockup latches into the scan inputs of u_part1 and u_part3, every other path met in every mode at SS and FF | p10, t20 |
| Hold | every mode, SS and FF | partition +12.1 ps; top met in every mode at SS and FF | p10, t20 |
| Latency | at most 16 cycles | 13 cycles on both streams | bench `workload` |
| Pass | at most 144 cycles | 140 cycles | bench `workload` |
| Partition utilisation | 66% | 65.9% | p10 |
| Outline | about 1.25:1, channels at most 10 um | 337.554 x 270.0 um, 1.250:1, channels 4.008 um; die 91,140 um2 (goal 92,500), partition 15,173 um2 (goal 15,400) | t20, p10 |
| SLVT | at most 28% of cells | 0% at both levels | check-slvt on t20, p10 |
| Hold buffers | under 7% of cell area, all levels together | 5.32% over all levels (top 8.68% of its own area) | check-hold on t20, p10 |
| Scan chains | within 5%, no group over 25% | partition 6 x 1,041; top 32 chains within 0.78%, groups 13.7% (each partition), 22.2% (top A), 22.9% (top B), 24 lockup latches | check-chains on t20 |
| Stagger slots | k T/6 within 83.3 ps, high time 45 to 55% | every slot within 33.6 ps at SS; taps 12/0, 32/3, 54/5, met at SS, TT and FF | stagger script on t20 |
| Static IR, partition | 0.5% | 0.32% (VSS), 0.29% (VDD) | p10 |
| Static IR, top | 1.9% | 1.25% (VSS), 1.15% (VDD), with each partition at 90.48 mW; with the partition's 0.32% and 0.29%, 1.57% and 1.44% against 2.4% | t20 (`--only power,ir`) |
| Shift-workload IR | 3% at 1.25 x, both levels | top 0.58% (VSS), 0.54% (VDD); partition 0.73 mV at 1.0 x | shift IR script on t20, p10 |
| Power | about 91 mW a partition | 90.5 mW a partition (workload, TT) | p10 |
| Cells | about 70,000 a partition, 30,000 top | partition 39,597 synthesized, 48,674 routed; top 60,923 synthesized, 94,731 routed | p10, t20 |
| Mutants | 85% of 30, 70% of 20 in control | top 29/30 and 20/20; partition 30/30 and 19/20 | sign-off function checks on the top RTL of f5cbc51, sign-off of p10 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off of t20, p10 |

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
  FF (run p10, recorded with sign-off's figures in the runs folder).
- The partition's supply pins, 48 a net, made by its own flow from its own
  current map, so that the layout, GDS, LEF, netlist and views agree.
- At the top on t20: every port path and every register path but the
  lockup latches' in every mode at SS and FF, hold everywhere, the port
  registers' clocks within the window on the flow's extraction (no port
  register outside 30 ps of the mean after routing), the top's IR (1.15%
  VDD, 1.25% VSS), and the macros, equiv, gatesim and power checks.
- The shift taps generated from the layout, the flow's gate counting the
  port budgets as sign-off does, the M5.W.3 pads (0 edges on t20's GDS by the
  deck's rule), the stagger, chains, SLVT, hold-buffer share and
  shift-workload IR.

Open, each listed in sign-off's pending list with its figure and cause:

- Top setup in func at SS: -31.1 ps at 13 paths from the lockup latches
  into the scan inputs of u_part1 and u_part3 (flat timing -30.9 ps). Each
  latch is clocked by top A's or top B's clock at the end of a deep branch
  (581 ps after the falling edge for ``scan_lockup_u_part1_in_1``), and the
  new partition's scan inputs need about 40 ps more setup than before,
  since their chain heads are input registers in the port strip. One run
  (t20) has seen it; a move of the latches onto early leaves, as the port
  registers' clock move does, has not been run.
- Top checks not judged on t20: clocks, lvs, routing, sdc, constrained,
  exceptions, levels, drc, mutants and record. The sign-off process grew
  to 44 GB and then 47 GB of memory in two runs and was stopped by the
  machine's limit, where the run of t19 had completed; power and ir then
  passed in a run of their own. The deck's
  M5 and V6 rules, run alone on t20's GDS, find no M5.W.3 or V6 spacing
  marker, and the port registers' clocks lie within 30 ps of the mean on the
  flow's extraction. The flow's whole DRC deck was started on p10's GDS and
  stopped after 50 minutes at its front-end rules, to free memory.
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
machine.

`make signoff` rebuilds every level and runs the whole sign-off and the
project's own scripts. It runs outside CI. `make handoff` builds the views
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
