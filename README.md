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

## Main at run t39

Main carries two changes of the reset in the RTL, made after the freeze for
a bug report and laid out once as run t39 (the document Runs, section Run
t39). A reset now writes the CONFIG words that wait behind stalled streams
before it clears the input side, so every CONFIG word taken more than 8
cycles before ``rst_n`` falls acts. In test mode ``rst_n`` now passes the
synchronizer's output register, so it reaches no port through logic, and
``in_ready`` rises after the third ``scan_clk`` edge with ``rst_n`` high
(the interface, sections Reset and Test modes). The flow's gate reads
shift-mode hold from each group clock's mean arrival, and a new project
check holds the scan port registers to the port register window in func.

The figures below are those of t39, built from commit 9dc7b7c (the code
and flow of main; later commits change records, documents and the pending
list), and of its sign-off at commit 71507ab, which differs from 9dc7b7c
in the pending list alone. A clean clone of 9dc7b7c, built as CI builds
it, gave t39's layouts file for file.

**The partition is signed off; the top is not.** The partition is p13,
unchanged since release 1.0, and gives SIGNOFF PASS again on main (29
checks). The top's whole sign-off on t39 gives SIGNOFF OPEN: 27 checks
pass, and clocks fails only on the item that sign-off's pending list
names. Every setup and hold path meets in every mode at SS, TT and FF (setup +1.7 ps at SS in func,
``pp_ready`` to ``spare_last``; hold +1.3 ps at FF in capture, at an input
port register). The electrical check, port skew and capture-mode hold,
open in release 1.0, pass. Open is the clock slew at 95 of 20,614 register
clock pins, up to 107.4 ps at TT against 60 ps, on five nets of the tree
(listed in sign-off's pending list).

The project's scripts pass on t39: flat timing in every mode at SS and FF,
the stagger within 41.6 ps of every slot (83.3 ps allowed), the port
window check, SLVT, hold-buffer share, chains, shift-workload IR, the shift
simulations through both levels' chains and the equivalence of both
levels' netlists with their RTL.

## Release 1.0

Release 1.0 is the design at commit 98f75ab, released with its records in
commit 8b39105, which changes documents and records only. Its release run,
R1, rebuilt both levels from a clean checkout with `make signoff` in 5
hours and built the hand-off views with `make handoff` (the document
Release 1.0 run, in the runs folder). The partition gave SIGNOFF PASS and
passed sign-off's release bars. The top gave SIGNOFF OPEN, with slack
(capture-mode hold at one input port), clocks (port skew and slew) and
electrical (one port without a buffer) open. The hand-off views and the
integration notes' figures are R1's and have not been rebuilt for t39.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 740.7 ps at SS, every mode | partition +7.2 ps; top: every path met in every mode at SS, TT and FF, worst +1.7 ps (func at SS, ``pp_ready`` to ``u_output.u_pp_port.spare_last``) | t39 (sign-off) |
| Hold | every mode, SS and FF | partition +13.1 ps; top +1.3 ps (capture at FF, ``in_data[237]`` to its port register), func and shift +5.2 ps at FF | t39 (sign-off) |
| Latency | at most 16 cycles | 13 cycles on both streams | bench `workload` |
| Pass | at most 144 cycles | 140 cycles | bench `workload` |
| Partition utilisation | 66% | 66.0% | t39 (sign-off) |
| Outline | about 1.25:1, channels at most 10 um | 337.554 x 270.0 um, 1.250:1, channels 4.008 um; die 91,140 um2 (goal 92,500), partition 15,173 um2 (goal 15,400) | t39 (sign-off) |
| SLVT | at most 28% of cells | 0% at both levels | project's scripts on t39 |
| Hold buffers | under 7% of cell area, all levels together | 5.84% over all levels | project's scripts on t39 |
| Scan chains | within 5%, no group over 25% | partition 6 x 1,041; top 32 chains within 0.79%, groups 13.7% (each partition), 22.2% (top A), 22.9% (top B), 24 lockup latches | project's scripts on t39 |
| Stagger slots | k T/6 within 83.3 ps, high time 45 to 55% | within 41.6 ps at SS (top B), 33.6 ps at TT and 34.8 ps at FF; high times 50.1 to 50.8%; taps 12/1, 32/5, 56/1 | project's scripts on t39 |
| Static IR, partition | 0.5% | 0.41% (VDD), 0.39% (VSS) | t39 (sign-off) |
| Static IR, top | 1.9% | 1.07% on VDD and 1.09% on VSS, with each partition at 90.65 mW; with the partition's 0.41% and 0.39%, 1.48% and 1.48% against 2.4% | t39 (sign-off) |
| Shift-workload IR | 3% at 1.25 x, both levels | top 0.47% (VDD), 0.63% (VSS); partition 0.60 mV (VDD), 0.57 mV (VSS) at 1.0 x | project's scripts on t39 |
| Power | about 91 mW a partition | 90.65 mW a partition (workload, TT); top 459.2 mW (workload, TT) | t39 (sign-off) |
| Cells | about 70,000 a partition, 30,000 top | partition 39,597 synthesized, 46,171 placed; top 60,615 synthesized, 91,916 placed | t39 (sign-off) |
| Mutants | 85% of 30, 70% of 20 in control | top 29/30 and 20/20; partition 30/30 and 19/20 | t39 (sign-off) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | t39 (sign-off) |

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

Closed on main (run t39, commit 9dc7b7c):

- RTL of both levels, with the reference model and a self-checking
  testbench of twelve sign-off runs, among them ``configreset`` (CONFIG
  writes behind stalled streams across a reset) and ``testreset`` (no port
  moves between ``scan_clk`` edges when ``rst_n`` changes in test mode),
  which both failed on the RTL before the reset changes. Sign-off's design,
  bench, coverage and mutant checks pass at both levels.
- The partition (p13), with SIGNOFF PASS in all three modes at SS and FF on
  main and sign-off's release bars passing in release 1.0 (R1), with one
  supply pin a net over its 990 strap pieces.
- At the top, in sign-off on t39: every setup and hold path in every mode
  at SS, TT and FF, the electrical check (every port on its buffer), port
  skew (every port register within 37 ps of the mean in func), lvs, drc,
  routing, power, ir and the remaining checks but clocks (below).
- The flow's gate in every mode at SS and FF, shift-mode hold included,
  which it now reads without the common-path artefact at top B's scan
  ports; a lockup latch clocked from the wrong group fails it
  (``make gate-top-shift-bad``).
- The project's scripts on t39: flat timing, stagger, shift taps, the port
  window of the 64 scan port registers in func (``make check-port-window``,
  which holds the registers that sign-off's timing offsets leave out of its
  own window), SLVT, hold-buffer share, chains, shift-workload IR, the
  shift simulations through the chains of both levels, equivalence of both
  levels' netlists with their RTL, and the floorplan and scan targets.

Open on main (each stands in sign-off's pending list with its figure and
cause):

- Top clock slew at 95 of 20,614 register clock pins, up to 107.4 ps at TT
  against 60 ps: the stagger loop's registers on the delay line's root net
  (as in release 1.0), one gated leaf of the input port registers of
  ``u_input.g_port_slice[1]``, two leaves of pp stream port registers and
  four registers below a branch net of top B that the lockup tap step
  routed again. Attempt on t39: a clock-path transition limit in the routed
  repair's session, which counted the pins but changed no clock net. A
  buffer of the loop's own passed on t33 but clocked the phase detector
  late.
- The top's release bars (``--release``) were not run, since an item is
  open, and the hand-off views were not rebuilt for t39.
- A weakness of the routed repair stage: its lockup tap and shift trim
  steps act on figures that the stage itself measures at SS by placement
  estimates, while the stagger and slew are judged later on extracted
  wires at three corners, so a later layout may need other trims.

Every ECO step that the flow has runs on t39 (the routed repair stage, with
its lockup tap and shift trim steps); no earlier ECO script was retired.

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
it needs and calls it. A run takes 25 to 65 minutes on this machine:
clean clones of commits 9dc7b7c and dddb60b, built as CI builds them with
an empty HOME, passed in 24 minutes (beside the top's sign-off) and 25
minutes.

`make signoff` rebuilds every level and runs the whole sign-off and the
project's own scripts, the check of the top's shapes over the partitions
among them. It runs outside CI. The block is timed without crosstalk, and
its layout repairs none. The top's sign-off takes four threads
(`TOP_SIGNOFF_THREADS`); on t39 it took 1 hour 15 minutes with nothing
beside it, its memory group at most 30.2 GiB with page cache and its
largest process 15.3 GB, and on release run R1 3 hours 29 minutes beside
other runs. It runs only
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
