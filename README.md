# Sanicle-PCL

Sanicle-PCL is the multi-match packet classifier of one 800 Gb/s ingress
pipeline of a security switch ASIC. It takes one 108-bit key with a 16-bit
tag in every cycle of a 1.19 GHz clock, compares it with up to 1,024 ternary
rules, and returns the first eight matching rules in priority order with the
64-bit action of the first. Software writes the tables over AHB-Lite. The
block is built in ASAP7 as one top level, `pcl_top`, with four hardened
partitions, `pcl_part`, each holding 256 rules in eighteen 64x256 SRAMs.

![Routed partition, 261 um square, eighteen SRAMs in two facing pairs](doc/images/pcl_part_routed.png)

**Status: signed off.** Both levels give SIGNOFF PASS in their whole
sign-off runs, flat timing across both levels meets at both corners in
both modes, and every one of the project's own checks passes. `make
signoff`, run whole from a clean clone of commit 1d50852, rebuilt both
levels from RTL and passed every step with the same figures, and the
sign-off command's release mode passed at both levels too (see Whole run
below). The RTL is frozen at commit 46c23bf. The figures come from the
runs recorded in `runs/`: both levels' layouts are built by the scripts
of commit e56345d. Later commits change documents and records, the
project's clock check and its tests, and one comment in a layout script,
after which the top rebuilt to a byte-equal DEF, netlist and SPEF.

## Targets and results

Each row gives a target of the specification, its limit and the measured
figure with the run that made it. Slack is at SS (0.63 V, 100 C) with 5%
OCV for setup, and at FF for hold.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, partition | 840 ps | +52.6 ps | sign-off of pcl_part |
| Core clock, hold, partition | 0 | +12.4 ps at FF | sign-off of pcl_part |
| Core clock, setup / hold, top | 0 | +29.0 ps SS / +8.6 ps FF | sign-off of pcl_top |
| Flat timing, func, setup / hold | 0 | +34.0 ps SS / +7.9 ps FF | `make check-flat-timing` |
| Flat timing, shift (100 MHz), setup / hold | 0 | +219.6 ps SS / +16.4 ps FF | `make check-flat-timing` |
| Insertion, clk pin to every flop and SRAM | 595 ps | 460.2 ps | `make check-clocks` |
| Skew over every flop and SRAM | 100 ps | 34.5 ps | `make check-clocks` |
| Arrival at the five taps | within 20 ps | 9.2 ps | `make check-clocks` |
| Leaf spread in each tree (share of the skew) | 25 ps | 22.6 ps worst, 21.1 ps top | `make check-clocks`, flat timing of the whole run |
| Top's tree against the partitions' mean (share) | 10 ps | -5.2 ps | `make check-clocks`, flat timing of the whole run |
| Hold buffers, share of cell area | under 10% | 7.3% partition, 0.7% top | `make check-cells-part`, `check-cells-top` |
| SLVT share of cells | 32% | 6.6% partition, 19.9% top | `make check-cells-part`, `check-cells-top` |
| Partition outline and utilization | square, 46% | 261.36 um square, 45.7% | sign-off of pcl_part |
| Top channels | 12 um, plain | 11.88 um, no logic in them | `make check-cells-top` |
| Key hops between partitions (derived bound) | 76 um | 49.6, 41.0, 46.7 um | `make check-cells-top` |
| Routing layers | partition M1-M6, top M1-M7, M8/M9 power | met; both rails on M8 and M9 | sign-off, `make check-cells-top` |
| Static IR drop, partition share | 1% | 0.51% | sign-off of pcl_part |
| Static IR drop, top share | 2% | VDD 1.27%, VSS 1.35% | sign-off of pcl_top |
| Throughput | 1 key per cycle | 1.000 | bench, `+test=workload` |
| Latency, key accepted to result valid | 22 cycles | 19 | bench, `+test=workload` |
| Cells, partition (synthesized) | 44,000 | 13,376 | sign-off of pcl_part |
| Cells, top (synthesized) | 24,000 | 11,534 | sign-off of pcl_top |
| Mutants caught, partition / top | 85%, control 70% | 100% / 100% (control 95.0% / 100%) | sign-off of each level |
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
| `make test` | lint, the report scripts on good and bad figures (`make test-checks`), the four-state run, the bench in the four-state simulator, sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition flow through placement with its CI checks and equivalence, the floorplan check and the early sign-off runs of both levels |
| `make sim`, `make sim-verilator`, `make sim-part`, `make xprop` | the twelve bench runs in each simulator, the partition bench, the four-state run |
| `make part`, `make top` | each level from synthesis to its final layout, its LEF and Liberty views, its scan shift simulation and the equivalence of its routed netlist with its RTL |
| `make checks` | flat timing, the clock report and the cell checks |
| `make signoff` | every level from a clean build to GDS, then the sign-off command at each level and the project's own checks |

`build/` is made by the flow; a link to a folder elsewhere keeps large runs
out of the checkout.

## Open items

`signoff/pending` lists no item. What stays open are limits of the
estimates and of the flow.

- **Estimates.** The SRAMs have the kit's single typical-only views
  (derated 10%) and no layout, so their timing, power and IR drop are
  estimates, and DRC and LVS treat them as black boxes. Sign-off's IR
  analysis draws each partition's power along its centre line; the top's
  grid and bump array are laid out for that (see the integration notes).
- **Partition clock skew.** Sign-off's clock skew figure of the
  partition reads 25.5 ps, above the 25 ps leaf-spread share; sign-off
  gives that figure no limit. The specification measures skew on flat
  timing at SS with derates (specification, Clocking, Skew), and on that
  measure `make check-clocks` holds each tree's leaf spread to its
  share: 22.6 ps at worst in the partitions, 21.1 ps in the top. The
  flow's own report of the partition alone reads 20.7 ps. The measures
  are not the same, and the project has no check of its own on
  sign-off's.
- **Routing margin at the top.** Global routing keeps 15% of M2 and M4
  and nothing on M3. Tried again with the key buses on the east edges
  (runs/2026-12-21-reserves.rst), 15% on M3 as well, or the platform's
  quarter on M2 to M4, left one gcell edge over capacity where the key
  hop from `u_part0` to `u_part1` crosses. The committed settings route
  clean, but that gcell has no reserve to spare.
- **Whole run.** `make signoff` ran whole on a clean clone of commit
  1d50852 in 63 minutes: both levels gave SIGNOFF PASS, with the record
  check comparing their figures to `runs/signoff.csv`, and every step of
  the project's own checks passed. In the same clone, sign-off's release
  mode also gave SIGNOFF PASS at both levels with the same figures
  (runs/2026-12-21-reserves.rst). The lock check needs the
  specification's folder beside the checkout and had nothing to compare
  in the clone; `signoff lock` in the project's checkout passes.

What is closed: the specification, interface, integration notes and
review table; the reference model, RTL and both benches (mutants and
coverage at 100%, control mutants 95% and 100%); constraints by mode
and the partition budgets; both levels from RTL to GDS with their views,
each giving SIGNOFF PASS; the top's IR drop; the key hops (review L2);
logic kept out of the channels after every placement and global-route
step; the skew shares; equivalence of the routed netlists of both levels
with their RTL; scan shift simulations of every chain at both levels;
flat timing; the project's own checks; CI.
