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

## Main at run t40

Main carries two changes of the reset in the RTL, made after the freeze for
a bug report and laid out first as run t39 (the document Runs, section Run
t39). A reset now writes the CONFIG words that wait behind stalled streams
before it clears the input side, so every CONFIG word taken more than 8
cycles before ``rst_n`` falls acts. In test mode ``rst_n`` now passes the
synchronizer's output register, so it reaches no port through logic, and
``in_ready`` rises after the third ``scan_clk`` edge with ``rst_n`` high
(the interface, sections Reset and Test modes). Run t40 lays the same RTL
out with a mend of the top's clock slew: the steps after the clock tree
keep the clock pins of the nets they change within the tree's slew aim at
SS, and the clock tree stage splits the nets that its repair stretched
(Runs, section Run t40).

The figures below are those of t40, built from commit 48c85a1 (the code
and flow of main; later commits change a comment, records, documents and
the pending list), and of its sign-off at commit c4e7fe5. A clean clone of
commit 2fe31e9, built as CI builds it, gave t40's layouts file for file.

**The partition is signed off; the top is not.** The partition is p13,
unchanged since release 1.0, and gives SIGNOFF PASS again on main (29
checks). The top's whole sign-off on t40 gives SIGNOFF OPEN: 28 checks
pass, and clocks fails only on the item that sign-off's pending list names.
Every setup and hold path meets in every mode at SS, TT and FF (setup +3.8
ps at SS in func; hold +2.1 ps at FF in capture). The electrical check and
port skew pass. Open is the clock slew at 22 of the stagger loop's 26
registers on the delay line's root net, up to 62.9 ps at TT against 60 ps,
as in release 1.0. Every other register clock pin is within 48.0 ps at SS
and 40.4 ps at TT, and the partitions' clock pins within 51.6 ps at SS.

The project's scripts pass on t40: flat timing in every mode at SS and FF,
the stagger within 35.4 ps of every slot (83.3 ps allowed), the port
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
integration notes' figures are R1's and have not been rebuilt for t40.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 740.7 ps at SS, every mode | partition +7.2 ps; top: every path met in every mode at SS, TT and FF, worst +3.8 ps (func at SS, ``u_output.u_pp_port.u_port/q[464]`` to ``pp_data[464]``; ``pp_ready`` to ``spare_last`` +5.2 ps) | t40 (sign-off) |
| Hold | every mode, SS and FF | partition +13.1 ps; top +2.1 ps (capture at FF, ``u_part1`` to ``u_record.g_chunk[2].u_data.q[76]``), func and shift +5.0 ps at FF | t40 (sign-off) |
| Clock slew | 60 ps at every register clock pin | 62.9 ps at TT at 22 registers of the stagger loop (open); every other register within 40.4 ps at TT and 48.0 ps at SS | t40 (sign-off) |
| Latency | at most 16 cycles | 13 cycles on both streams | bench `workload` |
| Pass | at most 144 cycles | 140 cycles | bench `workload` |
| Partition utilisation | 66% | 66.0% | t40 (sign-off) |
| Outline | about 1.25:1, channels at most 10 um | 337.554 x 270.0 um, 1.250:1, channels 4.008 um; die 91,140 um2 (goal 92,500), partition 15,173 um2 (goal 15,400) | t40 (sign-off) |
| SLVT | at most 28% of cells | 0% at both levels | project's scripts on t40 |
| Hold buffers | under 7% of cell area, all levels together | 5.25% over all levels | project's scripts on t40 |
| Scan chains | within 5%, no group over 25% | partition 6 x 1,041; top 32 chains within 0.79%, groups 13.7% (each partition), 22.2% (top A), 22.9% (top B), 24 lockup latches | project's scripts on t40 |
| Stagger slots | k T/6 within 83.3 ps, high time 45 to 55% | within 35.4 ps at SS (top B), 32.1 ps at TT and 32.7 ps at FF; high times 50.1 to 50.8%; taps 12/1, 32/5, 56/1 | project's scripts on t40 |
| Static IR, partition | 0.5% | 0.41% (VDD), 0.39% (VSS) | t40 (sign-off) |
| Static IR, top | 1.9% | 1.04% on VDD and 1.08% on VSS, with each partition at 90.65 mW; with the partition's 0.41% and 0.39%, 1.45% and 1.47% against 2.4% | t40 (sign-off) |
| Shift-workload IR | 3% at 1.25 x, both levels | top 0.47% (VDD), 0.63% (VSS); partition 0.60 mV (VDD), 0.57 mV (VSS) at 1.0 x | project's scripts on t40 |
| Power | about 91 mW a partition | 90.65 mW a partition (workload, TT); top 459.6 mW (workload, TT) | t40 (sign-off) |
| Cells | about 70,000 a partition, 30,000 top | partition 39,597 synthesized, 46,171 placed; top 60,615 synthesized, 87,603 placed | t40 (sign-off) |
| Mutants | 85% of 30, 70% of 20 in control | top 29/30 and 20/20; partition 30/30 and 19/20 | t40 (sign-off) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | t40 (sign-off) |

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

Closed on main (run t40, commit 48c85a1):

- RTL of both levels, with the reference model and a self-checking
  testbench of twelve sign-off runs, among them ``configreset`` (CONFIG
  writes behind stalled streams across a reset) and ``testreset`` (no port
  moves between ``scan_clk`` edges when ``rst_n`` changes in test mode),
  which both failed on the RTL before the reset changes. Sign-off's design,
  bench, coverage and mutant checks pass at both levels.
- The partition (p13), with SIGNOFF PASS in all three modes at SS and FF on
  main and sign-off's release bars passing in release 1.0 (R1), with one
  supply pin a net over its 990 strap pieces.
- At the top, in sign-off on t40: every setup and hold path in every mode
  at SS, TT and FF, the electrical check (every port on its buffer), port
  skew (every port register within 37 ps of the mean in func), the clock
  slew of every register but the stagger loop's (below), lvs, drc,
  routing, power, ir and the remaining checks.
- The flow's gate in every mode at SS and FF, shift-mode hold included; a
  lockup latch clocked from the wrong group fails it
  (``make gate-top-shift-bad``).
- The project's scripts on t40: flat timing, stagger, shift taps, the port
  window of the 64 scan port registers in func (``make check-port-window``,
  which holds the registers that sign-off's timing offsets leave out of its
  own window), SLVT, hold-buffer share, chains, shift-workload IR, the
  shift simulations through the chains of both levels, equivalence of both
  levels' netlists with their RTL, and the floorplan and scan targets.

Open on main (the first stands in sign-off's pending list with its figure
and cause):

- Top clock slew at 22 of the stagger loop's 26 registers on the delay
  line's root net, up to 62.9 ps at TT against 60 ps (87.5 ps at SS), as
  in release 1.0. The tree leaves that net as drawn, so that no buffer
  moves the loop's lock point. A buffer of the loop's own passed on t33
  but clocked the phase detector late, against the design specification,
  and keeping the detector on the line's input cost the ready paths their
  setup (t37).
- The top's release bars (``--release``) were not run, since an item is
  open, and the hand-off views were not rebuilt for t40.
- A weakness of the routed repair stage: its shift trim step acts on a
  figure that the stage itself measures at SS by placement estimates,
  while the stagger is judged later on extracted wires at three corners,
  so a later layout may need another trim. Its lockup tap step now reads
  the extracted slew of the nets it routes again.
- Thin margins on t40: hold +2.1 ps (capture at FF), setup +3.8 ps (func
  at SS), and the port window's earliest listed register 33.2 ps before
  the mean at SS against 37 ps (21.4 ps on t39).

Every ECO step that the flow has runs on t40 (the routed repair stage, with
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
clean clones of commits 2fe31e9 and 863b480, built as CI builds them with
an empty HOME, passed in 28 minutes (beside the top's sign-off) and 31
minutes, and gave t40's layouts file for file.

`make signoff` rebuilds every level and runs the whole sign-off and the
project's own scripts, the check of the top's shapes over the partitions
among them. It runs outside CI. The block is timed without crosstalk, and
its layout repairs none. The top's sign-off takes four threads
(`TOP_SIGNOFF_THREADS`); on t40 it took 1 hour 25 minutes beside the
project's scripts and a CI run, its memory group at most 25.3 GiB with page
cache, and on release run R1 3 hours 29 minutes beside other runs. It runs only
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
