# Sanicle-PCL

Sanicle-PCL is the multi-match packet classifier of one 800 Gb/s ingress
pipeline of a security switch ASIC. It takes one 108-bit key with a 16-bit
tag in every cycle of a 1.19 GHz clock, compares it with up to 1,024 ternary
rules, and returns the first eight matching rules in priority order with the
64-bit action of the first. Software writes the tables over AHB-Lite. The
block is built in ASAP7 as one top level, `pcl_top`, with four hardened
partitions, `pcl_part`, each holding 256 rules in eighteen 64x256 SRAMs.

![Routed partition, 261 um square, eighteen SRAMs in two facing pairs](doc/images/pcl_part_routed.png)

**Status: not signed off.** Both levels give SIGNOFF PASS in their whole
sign-off runs, and flat timing across both levels meets at both corners in
both modes, but one of the project's own checks misses: the routed key hop
from `u_part1` to `u_part2` is 77.5 um against a derived bound of 76 um
(see below). `make signoff`, run whole from a clean clone, shows the same:
both levels pass and only that check fails. The RTL is frozen at commit
46c23bf. The figures come from the runs recorded in `runs/`: the
partition's layout is built by the scripts of commit 621a4dd and the top's
by those of commit f84edcb; later commits change documents and records
only.

## Targets and results

Each row gives a target of the specification, its limit and the measured
figure with the run that made it. Slack is at SS (0.63 V, 100 C) with 5%
OCV for setup, and at FF for hold.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, partition | 840 ps | +40.5 ps | sign-off of pcl_part |
| Core clock, hold, partition | 0 | +12.6 ps at FF | sign-off of pcl_part |
| Core clock, setup / hold, top | 0 | +29.8 ps SS / +11.8 ps FF | sign-off of pcl_top |
| Flat timing, func, setup / hold | 0 | +32.1 ps SS / +13.0 ps FF | `make check-flat-timing` |
| Flat timing, shift (100 MHz), setup / hold | 0 | +163.6 ps SS / +15.7 ps FF | `make check-flat-timing` |
| Insertion, clk pin to every flop and SRAM | 595 ps | 482.8 ps | `make check-clocks` |
| Skew over every flop and SRAM | 100 ps | 23.5 ps | `make check-clocks` |
| Arrival at the five taps | within 20 ps | 6.0 ps | `make check-clocks` |
| Hold buffers, share of cell area | under 10% | 8.8% partition, 1.0% top | `make check-cells-part`, `check-cells-top` |
| SLVT share of cells | 32% | 4.4% partition, 18.8% top | `make check-cells-part`, `check-cells-top` |
| Partition outline and utilization | square, 46% | 261.36 um square, 45.8% | sign-off of pcl_part |
| Top channels | 12 um, plain | 11.88 um, no logic in them | `make check-cells-top` |
| Key hops between partitions (derived bound) | 76 um | 50.5, 77.5 (missed), 46.1 um | `make check-cells-top` |
| Routing layers | partition M1-M6, top M1-M7, M8/M9 power | met; both rails on M8 and M9 | sign-off, `make check-cells-top` |
| Static IR drop, partition share | 1% | 0.56% | sign-off of pcl_part |
| Static IR drop, top share | 2% | VDD 1.27%, VSS 1.35% | sign-off of pcl_top |
| Throughput | 1 key per cycle | 1.000 | bench, `+test=workload` |
| Latency, key accepted to result valid | 22 cycles | 19 | bench, `+test=workload` |
| Cells, partition (synthesized) | 44,000 | 13,376 | sign-off of pcl_part |
| Cells, top (synthesized) | 24,000 | 11,508 | sign-off of pcl_top |
| Mutants caught, partition / top | 85%, control 70% | 100% / 100% (control 100% / 100%) | sign-off of each level |
| Line and branch coverage | 90% | 100% / 100% | sign-off of each level |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | the project's simulation models of the kit's SRAMs and clock-gate cell |
| `model/` | reference model (SystemVerilog), the testbench's scoreboard |
| `tb/` | self-checking top-level testbench, the partition bench and the scan shift benches of both levels |
| `constraints/` | SDC of each level, modes func and shift |
| `flow/` | floorplan, power grid, pin, scan, clock and routing scripts and settings by stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `designs/`, `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, partition budgets |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off figures |
| `scripts/` | the project's own checks and the generator of the top's bump feed points |

## Use

The tools the project needs are the machine's `signoff` command (the
project's sign-off), the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, OpenSTA, Verilator and KLayout.

The test command is `make test`, which CI runs. Other targets:

| Command | What it does |
|---|---|
| `make test` | lint, the four-state run, the bench in the four-state simulator, sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition flow through placement with its CI checks and equivalence, the floorplan check and the early sign-off runs of both levels |
| `make sim`, `make sim-verilator`, `make sim-part`, `make xprop` | the twelve bench runs in each simulator, the partition bench, the four-state run |
| `make part`, `make top` | each level from synthesis to its final layout, its LEF and Liberty views, and its scan shift simulation |
| `make checks` | flat timing, the clock report and the cell checks |
| `make signoff` | every level from a clean build to GDS, then the sign-off command at each level and the project's own checks |

`build/` is made by the flow; a link to a folder elsewhere keeps large runs
out of the checkout.

## Open items

The key hop, the one missed check, stands in `signoff/pending` with its
figure. The other items are limits of the estimates and of the flow.

- **Key hop.** The routed hop from `u_part1` to `u_part2` reaches 77.5 um
  against the 76 um that the key budgets leave for wire. The key buses now
  stand in opposite bit order, which brought the pins of every bit to the
  same distance apart (58.6 um at most, from 65.9), but the buses into and
  out of `u_part1` cross at its inner corner, and the router takes the
  outer bits down the channel. Flat timing of the hop meets. Every
  partition's east edge faces the column, so both key buses on that edge,
  bit by bit in turn, would keep every hop in the column and out of the
  channel. A trial build of that change routed the hops at 72.0, 40.9 and
  68.0 um, but it was not signed off and is not landed.
- **Estimates.** The SRAMs have the kit's single typical-only views
  (derated 10%) and no layout, so their timing, power and IR drop are
  estimates, and DRC and LVS treat them as black boxes. Sign-off's IR
  analysis draws each partition's power along its centre line; the top's
  grid and bump array are laid out for that (see the integration notes).
- **Equivalence of the routed top.** The equivalence checker gave no
  answer on the routed top's netlist, whose clock gates the tree builder
  split, so `make top` proves only the synthesized top equal to its RTL;
  sign-off's own equivalence check of the top passes.
- **Column rule after global routing.** The top brings logic that
  settles in a channel back to the column after each placement step, but
  not after the legalization at the global-route stage. The signed-off
  layout has no logic in a channel; a trial layout had one cell 0.4 um
  over the edge, which the cell checks caught.
- **Whole run.** `make signoff` was run whole on a clean clone of commit
  207e593 (63 minutes): both levels were rebuilt from RTL and gave
  SIGNOFF PASS, and every step passed but `check-cells-top`, on the key
  hop (77.5 um, the same figure as above). The later commits change
  documents and records only.

What is closed: the specification, interface, integration notes and
review table; the reference model, RTL and both benches (mutants and
coverage at 100%); constraints by mode and the partition budgets; both
levels from RTL to GDS with their views, each giving SIGNOFF PASS; the
top's IR drop (1.35% against 2%); the partition's leaf spread (16.3 ps
against its 25 ps share); scan shift simulations of every chain at both
levels; flat timing; the project's own checks but the key hop; CI.
