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


**Status: not signed off, and release 1.0 is not made.** The partition
gives SIGNOFF PASS in all three modes at SS and FF (run p8). The top is
routed on the 1.25:1 die with no router violation (run t19), and a whole
sign-off run on it gives SIGNOFF FAIL with 25 checks passed, among them
levels, power, sdc, lvs, routing, gatesim and equiv. It fails drc and
clocks, and record on a pending row that was stale and is now gone, and
slack and ir stay open (see below).

Figures come from runs p8 and t19 and their sign-off runs. Run p8 was made
from the files of commit afbb890, run t19 from those of commit 5f3b5ec up
to global routing and of commit c03e0b8 from detailed routing on; the two
differ in the top's constraints only in how sign-off's modes count the port
budgets, which the flow does not read. Sign-off read the constraints of
commit c03e0b8. A clean rebuild of the landed files, as CI runs it, does
not give t19 exactly (its flow gate read -26.4 ps of setup and -6.6 ps of
hold, against t19's -30.2 and -7.6). The top's bench, coverage and mutant
figures come from the sign-off run of t19. The runs are described in the
document Runs, and the top's grid and its drop in Top power grid, both in
the runs folder, with the sign-off figures of each level.

RTL freeze is declared at commit c52f707. A later RTL change needs a reason from a
report, a review finding or a failing test, given in its commit message.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 740.7 ps at SS, every mode | partition +11.6 ps (sign-off, all modes, SS and FF); top -22.3 ps in func at SS at 26 register paths from the export read pointer, every port path met, shift and capture met | p8, t19 |
| Hold | every mode, SS and FF | partition +12.7 ps; top -2.6 ps in capture at FF at one register path, met elsewhere | p8, t19 |
| Latency | at most 16 cycles | 13 cycles on both streams | bench `workload` |
| Pass | at most 144 cycles | 140 cycles | bench `workload` |
| Partition utilisation | 66% | 66.0% | p8 |
| Outline | about 1.25:1, channels at most 10 um | 337.554 x 270.0 um, 1.250:1, channels 4.008 um; die 91,140 um2 (goal 92,500), partition 15,173 um2 (goal 15,400) | t19, p8 |
| SLVT | at most 28% of cells | 0% at both levels | check-slvt on t19, p8 |
| Hold buffers | under 7% of cell area, all levels together | 5.58% over all levels (top 8.89% of its own area, partition 3.87%) | check-hold on t19, p8 |
| Scan chains | within 5%, no group over 25% | partition 6 x 1,041; top 32 chains within 0.43%, groups 13.8% (each partition), 22.3% (top A), 22.7% (top B), 24 lockup latches | check-chains on t19 |
| Stagger slots | k T/6 within 83.3 ps, high time 45 to 55% | every slot within 20.3 ps at SS, 8.5 ps at TT, 8.9 ps at FF; high time 50.0 to 50.9%; taps 12/1, 32/3, 54/5 | stagger script on t19 |
| Static IR, partition | 0.5% | 0.38% (VSS), 0.27% (VDD) | p8 |
| Static IR, top | 1.9% | 4.06% (VDD), 3.29% (VSS) with each partition at its own run's power | t19 |
| Shift-workload IR | 3% at 1.25 x, both levels | 0.63% (VSS), 0.47% (VDD) | shift IR script on t16, p7 |
| Cells | about 70,000 a partition, 30,000 top | partition 39,597 synthesized, 48,709 routed; top 61,674 synthesized, 96,302 routed | p8, t19 |
| Mutants | 85% of 30, 70% of 20 in control | top 29/30 and 20/20; partition 30/30 and 19/20 | sign-off of t19, p8 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off of t19, p8 |

`LANES` is 2, the top of its range, because the partition synthesizes to
about 40,000 cells against the estimated 70,000. No logic was added to reach
the estimate. Figures that rest on the SRAM models are estimates, because
the macros have typical views only.

The top's port budgets count from the mean clock arrival at its registers.
Sign-off's constraints add that mean as a number in each corner's session;
counted from the register nearest the mean, as up to run t16, every port
path carried about 90 ps (setup) to 110 ps (hold) of that register's
derated latency, which the interface's budgets do not contain
(Runs, section Clock arrivals on t16).

## What is closed and what is open

Closed:

- RTL of both levels, with the reference model and a self-checking
  testbench of twelve runs. Sign-off's lock, design, bench, coverage and
  mutant checks pass at both levels.
- The partition, from RTL to GDS on its 166.752 x 90.99 um outline, with
  SIGNOFF PASS in all three modes at SS and FF (run p8, recorded with
  sign-off's figures in the runs folder).
- The levels check at the top, with each partition's power taken from its
  own sign-off run.
- The top's port paths in every mode at SS and FF, the stagger (review
  finding R12 closed with the farther tap), the shift-mode cut, the
  1.25:1 outline, hold-buffer share, chains and groups, SLVT and
  shift-workload IR.
- The grid's V6 spacing and the M4 pads of the memories' supply vias at
  both levels.

Open, each listed in sign-off's pending list with its figure and cause:

- Top setup in func at SS: -22.3 ps at 26 register paths from
  `u_output.ex_read_ptr[0]` to the export stream's stage registers (flat
  timing -27.0 ps); the post-route repair and one more repair on the
  routed database did not mend them.
- Top hold in capture at FF: -2.6 ps at one register path.
- Top IR: 4.06% on VDD and 3.29% on VSS against the top's share of 1.9%.
  Sign-off feeds each partition's current at the centres of its supply
  straps; with the partition's own current map the grid reads 2.80% and
  4.32%, because the partitions' memories sit in the die's corners, 77 um
  from the nearest VSS bump. Three grid levers were solved and none
  reaches 1.9%, and the top's figure plus the partition's 0.38% is not
  within 2.4% either (Top power grid, section Sign-off's map against the
  study).
- Top DRC: 48 M5.W.3 markers in sign-off's sampled windows, the M5 pads
  of the band's M2 to M7 supply stacks, which the cut pitch that cured the
  V6 spacing left 336 nm long, an even multiple of the M5 width.
- Top clocks: one pair-pipeline stage register on a port path lies 38.8 ps
  after the mean at SS (43.2 ps at TT) against the 37.0 ps window.
- Flat timing misses the same register paths as sign-off (-27.0 ps);
  every path across the partitions' edges meets.
- The shift constraints hold the stagger taps of run t16 (typical 32/5,
  fast 56/0), while t19 locks at 32/3 and 54/5; sign-off timed shift at TT
  and FF with t16's taps.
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
packages it needs and calls it. A run takes 35 to 50 minutes on this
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
