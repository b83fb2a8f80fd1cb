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

![The routed top with its four partitions, run t8](doc/images/columbine_hb.png)

**Status: not signed off.** The partition gives SIGNOFF PASS (run p5). The
top is routed with no router violation (run t8), but it misses setup by 69
ps and no whole sign-off run has judged it. Partition figures come from the
layout of commit 97fda5d, top figures from run t8 on the files of commit
0d45fd0, and bench figures from commit a396ab2. Runs are described in
`runs/runs.rst`; the partition's picture is `doc/images/hb_partition.png`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 740.7 ps at SS, every mode | partition +13.1 ps (sign-off, func, shift, capture, SS and FF); top -68.9 ps routed, extracted, by the flow gate | p5, t8 |
| Hold | every mode, SS and FF | partition +12.5 ps (sign-off); top +5.6 ps routed, by the flow gate | p5, t8 |
| Latency | at most 16 cycles | 13 cycles | bench `workload` |
| Pass | at most 144 cycles | 140 cycles | bench `workload` |
| Partition utilisation | 66% | 65.5% | p5 |
| Outline | about 1.25:1, channels at most 10 um | 308.3 x 288.9 um, 1.07:1, channels 4.05 um | t8 |
| SLVT | at most 28% of cells | 0% at both levels | check-slvt |
| Hold buffers | under 7% of cell area, all levels together | 5.82% over all levels (partition 3.5%, top 10.6% of its own area) | check-hold, CI run of commit 0d45fd0 |
| Scan chains | within 5%, no group over 25% | partition 6 x 1,041 (0%); top 32 chains within 2.95%, groups 14.4% to 22.6%, 24 lockup latches | check-chains, CI run of commit 0d45fd0 |
| Stagger slots | k T/6 within 83 ps, high time 45 to 55% | simulation at most 10.1 ps, 50%; on the top's clock tree 87.1 ps at SS and the detector's clock 400 ps late | test-stagger, stagger script |
| Static IR, partition | 0.5% | 0.38% | p5 |
| Static IR, top | 1.9% | not run | |
| Shift-workload IR | 3% at 1.25 x, both levels | 1.09% (clock-tree database) | shift IR script |
| Cells | about 70,000 a partition, 30,000 top | partition 40,404 synthesized, 46,524 placed; top 51,185 synthesized, 83,778 routed | p5, t8 |
| Mutants | 85% of 30, 70% of 20 in control | top 29/30 and 20/20; partition 30/30 and 18/20 | sign-off function checks |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off function checks |

`LANES` is 2, the top of its range, because the partition synthesizes to
40,404 cells against the estimated 70,000 (19,996 at `LANES` = 1). No logic
was added to reach the estimate.

## What is closed and what is open

Closed:

- RTL of both levels, with the reference model and a self-checking
  testbench of twelve runs. Sign-off's lock, design, bench, coverage and
  mutant checks pass at both levels.
- The partition, from RTL to GDS, with SIGNOFF PASS in all three modes at
  SS and FF (run p5).
- Equivalence of the partition's routed netlist with its RTL, the shift
  simulation through all six of its chains, and the SLVT, hold-buffer and
  chain checks.
- The stagger loop's start tap, locking at SS and FF in the directed
  simulation (review finding R9).

Open, each listed in `signoff/pending` with its figure:

- The top's band had to grow from the planned 54 um to 88 um before the
  top would route, which puts the outline at 1.07:1 instead of 1.25:1.
  Global routing still leaves 35 to 38 tracks of overflow at the die's edge,
  which the detailed router clears.
- Top setup misses by 69 ps on `pp_ready`. The export port was fixed by a
  two-entry skid, and the same change is planned for the pair-pipeline port.
- The stagger's phase detector is clocked about 400 ps after the delay
  line's input in the top's clock tree, which moves the lock point. Its
  clock must come from the line's input.
- Flat timing of the top misses func setup and shift hold at the scan
  inputs, measured on placement-estimated wires before the top routed.
- A whole sign-off run of the top was started on t8 and had not finished
  when this was committed. Of the checks it had judged, lock, size, design,
  structure, placement, grid, bench, lvs, macros, parasitics, electrical
  and corners passed. Crossings failed on the reset synchronizer's
  test-mode bypass, equiv on the partitions' `scan_in` pins, which the
  top's inserted-scan entry does not yet name, and slack on setup in func
  at SS (-60.6 ps, `pp_ready`), hold in shift (-0.87 ns, `rst_n` into the
  reset synchronizer) and hold in capture (-15.8 ps at the `in_data` port
  registers). The top's IR, power and DRC by sign-off are not known.
- The top's own hold buffers are 10.6% of its cell area. The design as a
  whole is at 5.82% against 7%.

RTL freeze has not been declared, because the two top fixes above change
RTL.

## Building and testing

`make test` is the test command. It runs what CI runs, in two halves side
by side: sign-off's lock, design, bench, coverage and mutant checks at both
levels with the project's own simulations, and the flow at full size
(both levels through detailed routing, and the top's GDS) with the flow
gate of each level, the early sign-off of each level's constraints, the
floorplan and scan target checks, the SLVT, hold-buffer and chain checks,
the shift simulation through the partition's chains and the equivalence of
each level's last netlist with its RTL. `.ci/run` installs the Debian
packages it needs and calls it. A run takes about an hour.

`make signoff` rebuilds every level and runs the whole sign-off and the
project's own scripts. It runs outside CI. Other targets are listed by
`make help`.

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
