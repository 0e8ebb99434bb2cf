# Sanicle-PCL

Sanicle-PCL is the multi-match packet classifier of one 800 Gb/s ingress
pipeline of a security switch ASIC. It takes one 108-bit key with a 16-bit
tag in every cycle of a 1.19 GHz clock, compares it with up to 1,024 ternary
rules, and returns the first eight matching rules in priority order with the
64-bit action of the first. Software writes the tables over AHB-Lite. The
block is built in ASAP7 as one top level, `pcl_top`, with four hardened
partitions, `pcl_part`, each holding 256 rules in eighteen 64x256 SRAMs.

![The assembled block, 562.68 x 534.60 um: four partitions around the top's column and channel, wiring of M2 to M7 from the merged GDS; the SRAMs have no layout and stay blank](doc/images/pcl_block.png)

The assembled block is 562.68 um by 534.60 um (300,809 um2). It holds 77
SRAM macros as placed, eighteen in each partition and five at the top,
and 95,321 logic cells (4 x 19,802 in the partitions and 16,113 at the
top, without taps, end caps and fill), against the statement of work's
estimate of about 100,000 cells. Synthesis gives 13,376 cells a partition
against the 22,000 estimated, because the find-first-and-clear stages are
built as a log-depth prefix OR with a parallel encoder (Specification,
sections 4.1 and 13); scan, hold cells and repair then add about 6,400
cells to each.

**Status: signed off, release 1.0.** Both levels give SIGNOFF PASS in the
whole run of `make signoff` from a clean clone of the release commit and
in the sign-off command's release mode, with the outline goals judged.
Flat timing across both levels meets at SS and FF in both modes, and
every one of the project's own checks passes. The figures come from that
release run of commit 2b02462 (`runs/2026-12-21-release-1.0.rst`), whose
layouts are byte-equal to those of the closure runs
(`runs/2026-12-21-closure.rst`). Later commits change records and
documents only. The RTL is frozen at commit 46c23bf.

## Release 1.0

Release 1.0 is commit 2b02462. From a clean clone of it, `make signoff`
rebuilt both levels from RTL to GDS and passed every step: SIGNOFF PASS
for `pcl_part` (28 checks) and `pcl_top` (29), flat timing, the clocks at
SS and FF, the budgets, the cell checks, the stand-alone constraints and
their read-back, the four-state run and the scan shift of every chain.
`signoff run --release` then gave SIGNOFF PASS at both levels with the
same figures. Every figure in the table below comes from those runs.

It closes the balanced scan chains (ten `clk` chains of 1,627 flops),
the clock targets at both corners, the outline goals, the stand-alone
constraints of each level and mode, the clock deliverables and the
budgets against flat timing. It leaves open the items listed under Open
items: the routing reserve on M3 at the centre crossing, the partition's
hold budgets, the thin margins and the SRAM estimates. Later work must
leave this release buildable with the same make targets.

## Targets and results

Each row gives a target of the specification, its limit and the measured
figure with the run that made it. Slack is at SS (0.63 V, 100 C) with 5%
OCV for setup, and at FF for hold. The clock targets hold at both corners.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup / hold, partition | 0 | +52.6 ps SS / +12.4 ps FF | sign-off of pcl_part |
| Core clock, setup / hold, top | 0 | +44.4 ps SS / +11.1 ps FF | sign-off of pcl_top |
| Flat timing, func, setup / hold | 0 | +45.6 ps SS / +11.6 ps FF | `make check-flat-timing` |
| Flat timing, shift (100 MHz), setup / hold | 0 | +223.7 ps SS / +11.6 ps FF | `make check-flat-timing` |
| Insertion, clk pin to every flop and SRAM | 595 ps | 453.4 ps SS, 307.6 ps FF | `make check-clocks` |
| Skew over every flop and SRAM | 100 ps | 30.2 ps SS, 23.0 ps FF | `make check-clocks` |
| Arrival at the five taps | within 20 ps | 3.7 ps SS, 12.5 ps FF | `make check-clocks` |
| Leaf spread in each tree (share of the skew, at SS) | 25 ps | 22.6 ps worst, top 19.8 ps | `make check-clocks` |
| Top's tree against the partitions' mean (share, at SS) | 10 ps | -6.4 ps (FF +17.3 ps, not a limit) | `make check-clocks` |
| Scan chains, longest clk chain against their mean (project goal) | within 10% | 1,627 flops in each of the ten clk chains | scan shift simulation of the top |
| Hold buffers, share of cell area | under 10% | 7.3% partition, 0.7% top | `make check-cells-part`, `check-cells-top` |
| SLVT share of cells | 32% | 6.6% partition, 17.5% top | `make check-cells-part`, `check-cells-top` |
| Partition outline and utilization | square, 46% | 261.36 um square, 45.7% | sign-off of pcl_part |
| Die area goals | partition 66,500 to 69,500 um2, top at most 306,000 um2 | 68,309 um2, 300,809 um2 | sign-off of each level |
| Top channels | 12 um, plain | 11.88 um, no logic in them | `make check-cells-top` |
| Key hops between partitions (derived bound) | 76 um | 49.2, 40.9, 46.0 um | `make check-cells-top` |
| Routing layers | partition M1-M6, top M1-M7, M8/M9 power | met; both rails on M8 and M9 | sign-off, `make check-cells-top` |
| Static IR drop, partition share | 1% | 0.51% | sign-off of pcl_part |
| Static IR drop, top share | 2% | VDD 1.27%, VSS 1.35% | sign-off of pcl_top |
| Throughput | 1 key per cycle | 1.000 | bench, `+test=workload` |
| Latency, key accepted to result valid | 22 cycles | 19 | bench, `+test=workload` |
| Cells, partition (synthesized) | 44,000 | 13,373 | sign-off of pcl_part |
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
| `flow/` | floorplan, power grid, pin, scan, clock and routing scripts and settings by stage, and the writer of the stand-alone constraints |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `designs/`, `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, partition budgets |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off figures |
| `scripts/` | the project's own checks, the generator of the top's bump feed points, the block picture and the path excerpts of the run records |
| `tests/cases/` | the good and bad figure sets of the report scripts, with their generator |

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
| `make part`, `make top` | each level from synthesis to its final layout, its LEF and Liberty views, its scan shift simulation, the equivalence of its routed netlist with its RTL and, at the top, the tap arrival reports at SS and FF |
| `make sdc-part`, `make sdc-top`, `make check-sdc` | the stand-alone constraints of each level and mode, and their read-back against the project's constraints |
| `make checks` | flat timing, the clock report at SS and FF, the boundary slack against the budgets, the cell checks and the stand-alone constraints with their check |
| `make signoff` | every level from a clean build to GDS, then the sign-off command at each level and the project's own checks |
| `make image-block` | the picture above, from the top's GDS |

`build/` is made by the flow; a link to a folder elsewhere keeps large runs
out of the checkout.

## Open items

`signoff/pending` lists no item. What stays open are limits of the
estimates, margins found thin, and two changes that were tried and not
kept.

- **Estimates.** The SRAMs have the kit's single typical-only views
  (derated 10%) and no layout, so their timing, power and IR drop are
  estimates, and DRC and LVS treat them as black boxes. Sign-off's IR
  analysis draws each partition's power along its centre line; the top's
  grid and bump array are laid out for that (see the integration notes).
- **Routing reserve at the centre crossing.** Global routing at the top
  keeps 15% of M2 and M4 and nothing on M3. With 15% on M3 as well, the
  gcell at u_part0's inner corner (x and y 261.06 to 261.63 um) is one
  track short: the hop from `u_part0` to `u_part1` fills its vertical
  edge, and 18 of `u_part0`'s key input bits crossed it from input-stage
  cells in a 1.1 um strip beside the corner. Keep-outs that fill the strip
  routed clean with 15% on M2 to M4, but the top's tree then came out
  26.8 ps wide as routed, over its 25 ps share, so they were not kept
  (runs/2026-12-21-closure.rst).
- **Partition budgets.** Flat timing shows the input hold budgets of the
  key and the top's inputs conservative by 38 to 51 ps, and the `scan_in`
  hold budget about 5 ps optimistic (flat slack still +26.4 ps). A
  partition rebuilt with changed budgets saved 137 hold cells, but the top
  on it did not route clean, so the budgets stand (Partition budgets,
  section 6).
- **Thin margins.** Hold at FF is +11.6 ps at the top, on a scan link
  between two leaves of the result FIFO's tree; the tap spread at FF is
  12.5 ps of 20; at FF the top's tree runs 17.3 ps behind the partitions'
  mean below the taps while its tap is early by about as much, so the mean
  insertions agree. The top's layout is sensitive: rebuilt on other
  upstream changes, its tree's leaf spread ranged from 19.9 to 26.8 ps.
- **Partition clock skew in sign-off.** Sign-off's clock skew figure of
  the partition reads 25.5 ps, beside the 25 ps leaf-spread share;
  sign-off gives that figure no limit. On the specification's flat
  measure the partitions' leaf spread is 22.6 ps. The project has no check
  of its own on sign-off's figure.
- **Lock check in a clean clone.** `signoff lock` passes in the project's
  checkout. In a clean clone the lock check had nothing to compare and
  was reported not applicable.

What is closed: the specification, interface, integration notes and
review table; the reference model, RTL and both benches (mutants and
coverage at 100%, control mutants 95% and 100%); constraints by mode, the
stand-alone constraints of each level and mode with their read-back, and
the partition budgets against flat timing; both levels from RTL to GDS
with their views, each giving SIGNOFF PASS with the outline goals met;
scan chains balanced at 1,627 flops and flushed on the final netlists;
the top's IR drop; the key hops; logic kept out of the channels; the clock
targets at SS and FF and the skew shares at SS; equivalence of the routed
netlists of both levels with their RTL; flat timing; the project's own
checks; CI.
