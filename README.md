# Sanicle-PCL

Sanicle-PCL is the multi-match packet classifier of one 800 Gb/s ingress
pipeline of a security switch ASIC. It takes one 108-bit key with a 16-bit
tag in every cycle of a 1.19 GHz clock, compares it with up to 1,024 ternary
rules, and returns the first eight matching rules in priority order with the
64-bit action of the first. Software writes the tables over AHB-Lite. The
block is built in ASAP7 as one top level, `pcl_top`, with four hardened
partitions, `pcl_part`, each holding 256 rules in eighteen 64x256 SRAMs.

![Routed partition, 261 um square, eighteen SRAMs in two facing pairs](doc/images/pcl_part_routed.png)

**Status: not signed off.** The partition is signed off: its whole
sign-off run gives SIGNOFF PASS. The top level is routed to GDS and flat
timing across both levels meets at both corners in both modes, but the
top's whole sign-off run fails on IR drop and one of the project's own
checks misses (see below). The RTL is frozen at commit 46c23bf. The figures come from
the runs recorded in `runs/`: the partition's layout is built by the
scripts of commit 577835a (rebuilt byte for byte at c7686c8), and the
top's by those of commit 757afd2, whose later changes to the clock
scripts were comments only.

## Targets and results

Each row gives a target of the specification, its limit and the measured
figure with the run that made it. Slack is at SS (0.63 V, 100 C) with 5%
OCV for setup, and at FF for hold.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, partition | 840 ps | +49.5 ps | sign-off of pcl_part |
| Core clock, hold, partition | 0 | +12.7 ps at FF | sign-off of pcl_part |
| Core clock, setup / hold, top | 0 | +32.2 ps SS / +13.4 ps FF | sign-off of pcl_top (open) |
| Flat timing, func, setup / hold | 0 | +33.1 ps SS / +12.9 ps FF | `make check-flat-timing` |
| Flat timing, shift (100 MHz), setup / hold | 0 | +206.5 ps SS / +19.0 ps FF | `make check-flat-timing` |
| Insertion, clk pin to every flop and SRAM | 595 ps | 465.0 ps | `make check-clocks` |
| Skew over every flop and SRAM | 100 ps | 31.2 ps | `make check-clocks` |
| Arrival at the five taps | within 20 ps | 6.7 ps | `make check-clocks` |
| Hold buffers, share of cell area | under 10% | 7.6% partition, 1.2% top | `make check-cells-part`, `check-cells-top` |
| SLVT share of cells | 32% | 5.5% partition, 16.1% top | `make check-cells-part`, `check-cells-top` |
| Partition outline and utilization | square, 46% | 261.36 um square, 45.8% | sign-off of pcl_part |
| Top channels | 12 um, plain | 11.88 um, no logic in them | `make check-cells-top` |
| Key hops between partitions (derived bound) | 76 um | 50.3, 78.3 (missed), 50.3 um | `make check-cells-top` |
| Routing layers | partition M1-M6, top M1-M7, M8/M9 power | met; both rails on M8 and M9 | sign-off, `make check-cells-top` |
| Static IR drop, partition share | 1% | 0.70% | sign-off of pcl_part |
| Static IR drop, top share | 2% | VSS 35.8%, VDD 18.6% (missed) | sign-off of pcl_top (open) |
| Throughput | 1 key per cycle | 1.000 | bench, `+test=workload` |
| Latency, key accepted to result valid | 22 cycles | 19 | bench, `+test=workload` |
| Cells, partition (synthesized) | 44,000 | 13,376 | sign-off of pcl_part |
| Cells, top (synthesized) | 24,000 | 11,558 | sign-off of pcl_top |
| Mutants caught, partition / top | 85%, control 70% | 100% / 100% (control 100% / 100%) | sign-off of each level |
| Line and branch coverage | 90% | 100% / 100% | sign-off of each level |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | the project's simulation models of the kit's SRAMs and clock-gate cell |
| `model/` | reference model (SystemVerilog), the testbench's scoreboard |
| `tb/` | self-checking top-level testbench, the partition bench and the scan shift bench |
| `constraints/` | SDC of each level, modes func and shift |
| `flow/` | floorplan, power grid, pin, scan, clock and routing scripts and settings by stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `designs/`, `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `doc/` | specification, interface, review table, partition budgets |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off figures |
| `scripts/` | the project's own checks |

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
| `make part`, `make top` | each level from synthesis to its final layout and views |
| `make checks` | flat timing, the clock report and the cell checks |
| `make signoff` | every level from a clean build to GDS, then the sign-off command at each level and the project's own checks |

`build/` is made by the flow; a link to a folder elsewhere keeps large runs
out of the checkout.

## Open items

Each open item stands in `signoff/pending` with its figure.

- **Top IR drop.** The top's whole run fails only on static IR drop:
  VSS 35.8% and VDD 18.6% against 2%. The feed points are single 1.6 um
  boxes on thin M9 straps 100 um apart, and the grid carries four
  partitions of 137.9 mW each. The bump model, the M8/M9 strap widths and
  possibly the bump pitch must change. The top's record waits for a
  passing run.
- **Key hop.** The routed hop from `u_part1` to `u_part2` reaches 78.3 um
  against the 76 um that the key budgets leave for wire. Flat timing of
  the hop meets.
- **Partition leaf spread.** 29.4 ps against its 25 ps share of the skew
  budget; the whole-block skew (63 ps) meets its limit.
- **Estimates.** The SRAMs have the kit's single typical-only views
  (derated 10%) and no layout, so their timing, power and IR drop are
  estimates, and DRC and LVS treat them as black boxes.
- **Not run.** `make signoff` (every level from a clean checkout) has not
  been run whole; the partition was rebuilt from an empty folder to a
  byte-identical final DEF, and the top was not.

What is closed: the specification, interface and review table; the
reference model, RTL and both benches (mutants and coverage at 100%);
constraints by mode and the partition budgets; the partition from RTL to a
signed-off GDS with its views; the top routed to GDS with flat timing met;
the project's own checks; CI.
