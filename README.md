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

![The routed top with its four partitions, run t16](doc/images/columbine_hb.png)

**Status: not signed off.** The partition gives SIGNOFF PASS in all three
modes at SS and FF (run p7). The top is routed on the 1.25:1 die with no
router violation (run t16). A whole sign-off run on t16 gave SIGNOFF FAIL with
26 checks passed; it failed slack, drc, levels and record, and with the
partitions' power counted it also fails ir (see below).
Figures come from runs p7 and t16. Run t16 was made from the files of commit
48802ec except the shift taps in the constraints, which that commit took from
t16 itself, so a clean rebuild of the landed files gives a slightly different
top (the flow gate figures of CI's rebuild are quoted below). Bench and
function figures come from commit c331da2. Runs are described in
`runs/runs.rst`; the partition's picture is `doc/images/hb_partition.png`.

RTL freeze is declared at commit c52f707. A later RTL change needs a reason from a
report, a review finding or a failing test, given in its commit message.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 740.7 ps at SS, every mode | partition +11.6 ps (sign-off, func, shift, capture, SS and FF); top -25.9 ps in func at SS (sign-off, 128 ends at input port registers), met in shift and capture | p7, t16 |
| Hold | every mode, SS and FF | partition +12.7 ps (sign-off); top -5.1 ps in func at SS and -33.3 ps in capture (sign-off, at the in_data port registers), met in shift | p7, t16 |
| Latency | at most 16 cycles | 13 cycles on both streams | bench `workload` |
| Pass | at most 144 cycles | 140 cycles | bench `workload` |
| Partition utilisation | 66% | 66.0% | p7 |
| Outline | about 1.25:1, channels at most 10 um | 337.554 x 270.0 um, 1.250:1, channels 4.008 um; die 91,140 um2 (goal 92,500), partition 15,173 um2 (goal 15,400) | t16, p7 |
| SLVT | at most 28% of cells | 0% at both levels | check-slvt on t16, p7 |
| Hold buffers | under 7% of cell area, all levels together | 4.53% over all levels (top 5.83% of its own area, partition 3.87%) | check-hold on t16, p7 |
| Scan chains | within 5%, no group over 25% | partition 6 x 1,041; top 32 chains within 0.43%, groups 13.8% (each partition), 22.3% (top A), 22.7% (top B), 24 lockup latches | check-chains on t16 |
| Stagger slots | k T/6 within 83.3 ps, high time 45 to 55% | every slot within 26.2 ps at SS, 24.2 ps at TT, 12.7 ps at FF; high time 50.2 to 50.8%; taps 12/1, 32/5, 56/0 | stagger script on t16 |
| Static IR, partition | 0.5% | 0.38% (VSS), 0.26% (VDD) | p7 |
| Static IR, top | 1.9% | 4.05% on VDD with each partition at its measured 122.11 mW (1.42% VDD, 1.12% VSS with the partitions left out) | t16, sign-off `--only power,ir` |
| Shift-workload IR | 3% at 1.25 x, both levels | 0.63% (VSS), 0.47% (VDD) | shift IR script on t16, p7 |
| Cells | about 70,000 a partition, 30,000 top | partition 39,597 synthesized, 48,709 routed; top 61,680 synthesized, 89,106 routed | p7, t16 |
| Mutants | 85% of 30, 70% of 20 in control | top 29/30 and 20/20; partition 30/30 and 19/20 | sign-off function checks |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off function checks |

`LANES` is 2, the top of its range, because the partition synthesizes to
about 40,000 cells against the estimated 70,000. No logic was added to reach
the estimate. Figures that rest on the SRAM models are estimates, because
the macros have typical views only.

## What is closed and what is open

Closed:

- RTL of both levels, with the reference model and a self-checking
  testbench of twelve runs. Sign-off's lock, design, bench, coverage and
  mutant checks pass at both levels.
- The partition, from RTL to GDS on its 166.752 x 90.99 um outline, with
  SIGNOFF PASS in all three modes at SS and FF (run p7).
- The 1.25:1 outline, derived in the specification and checked by the
  floorplan check (aspect 1.22 to 1.28, channels at most 10 um, partition
  utilisation 65 to 67%).
- The stagger on the routed top at SS, TT and FF, with the detector clocked
  from the delay line's input and the shift mode's taps taken from the
  routed layout.
- The shift-mode cut, asserted in the shift simulation on every scan flop and
  clock gate of both levels.
- Hold-buffer share, chains and groups, SLVT and shift-workload IR.

Open, each listed in `signoff/pending` with its figure:

- Top setup in func at SS: -25.9 ps at 128 input port registers
  (`in_valid` to `u_input.ready_q` worst), whose clock on the routed tree
  arrives up to 110 ps before the mean that the port budgets count from.
  The flow gate of a clean rebuild reads -42.4 ps.
- Top hold in func (-5.1 ps at SS, -4.1 ps at FF) and in capture (-33.3 ps
  at SS, 981 ends), all at the `in_data` port registers, for the same cause.
  The flow gate of a clean rebuild reads -1.2 ps.
- Top IR: 4.05% on VDD against the top's share of 1.9%, once the partitions
  draw their measured power. M8 and M9 already carry the widest straps that
  the layer rules allow, so the split of the 3% between the levels or the
  bump map must change.
- Top DRC: 71,387 V6 spacing markers in the band's M2 to M7 via stacks of the
  power grid, and 442 M4 width markers inside `u_part1` by its memories,
  which the partition's own sampled deck did not meet.
- Flat timing of the routed hierarchy misses func setup at SS by 10.5 ps at
  17 ends.
- The capture-mode timing views of the partition differ from flat timing at
  `scan_en` by 11.7 to 18.0 ps against the model check's 5 ps.
- Sign-off's levels and record checks need a partition run on the current
  files and a passing top run.
- The stagger loop can end its calibration window on the farther of the two
  taps around one period (review finding R12). The cost is one fine step,
  21.6 ps at SS, within the 83.3 ps tolerance with the measured tree
  mismatch.
- Global routing of the top uses a reserve of 10% of the tracks for
  detailed routing and is 4,074 tracks over that reserve (none over the raw
  tracks); the route closes with no marker after the post-route mending.

## Building and testing

## Building and testing

`make test` is the test command. It runs what CI runs, in two halves side
by side: sign-off's lock, design, bench, coverage and mutant checks at both
levels with the project's own simulations, and the flow at full size
(both levels through detailed routing, and the top's GDS) with the flow
gate of each level, the early sign-off of each level's constraints, the
floorplan and scan target checks, the SLVT, hold-buffer and chain checks,
the shift simulation through the partition's chains and the equivalence of
each level's last netlist with its RTL. `.ci/run` installs the Debian
packages it needs and calls it. A run takes about an hour on this machine.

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
