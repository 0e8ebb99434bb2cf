# Sanicle-PCL

Sanicle-PCL is the multi-match packet classifier of one 800 Gb/s ingress
pipeline of a security switch ASIC. It takes one 108-bit key with a 16-bit
tag in every cycle of its core clock, compares it with up to 1,024 ternary
rules, and returns the first eight matching rules in priority order with
the 64-bit action of the first. Software writes the tables over AHB-Lite.
The block is built in ASAP7 as one top level, `pcl_top`, with four
hardened partitions, `pcl_part`, each holding 256 rules in eighteen 64x256
SRAMs. The specification's clock is 1.19 GHz (840 ps); release 1.2 is laid
out for a 1.30 GHz grade (769 ps) and is signed off at both.

![The assembled block, 562.68 x 534.60 um: four partitions around the top's column and channel, wiring of M2 to M7 from the merged GDS; the SRAMs have no layout and stay blank](doc/images/pcl_block.png)

The assembled block is 562.68 um by 534.60 um (300,809 um2). It holds 77
SRAM macros as placed, eighteen in each partition and five at the top,
and 96,651 logic cells in release 1.2 (4 x 20,066 in the
partitions and 16,387 at the top, spare cells included, without taps,
end caps and fill), against the statement of work's estimate of about
100,000 cells. Synthesis gives 13,294 cells a partition against the
22,000 estimated, because the find-first-and-clear stages are built as a
log-depth prefix OR with a parallel encoder (Specification, sections 4.1
and 13); scan, hold cells, spares and repair then add the rest.

**Status: release 1.2 is commit d88a6ad (tag `release-1.2`). The
commits after it mend three of its faults, change how the flow tunes the
top's clock tree, and were laid out again from RTL** (section Changes
after release 1.2). `make signoff` from a clean clone of commit dd09816 built both levels from RTL and passed every step:
SIGNOFF PASS for `pcl_part`, `pcl_part_1300` (29 checks each), `pcl_top`
and `pcl_top_1300` (30 checks each, the record check against
`runs/signoff.csv` included), and every project check at 769 and 840 ps,
the clock check's share for the top's tree included (-0.4 ps against
10 ps at SS). The figures in `runs/signoff.csv` were recorded from the
same layouts in a run of commit e8186cd, and the figures below come from
those builds and runs (runs/2026-12-23-top-tree.rst, sections 4 and 5).
`signoff/pending` is empty.

## Changes after release 1.2

Ports, function, latency and outlines are release 1.2's, except the core
reset's timing at the AHB port and the timing of `CORE_RESET`.

- **Core reset order.** Release 1.2 answered a `COMMIT` with OKAY up to
  2.4 ns after the core's control state had been reset, because `rst_n`
  reached `clk` and `hclk` through separate synchronizers and the `clk`
  side always entered reset first. Now `rst_n` enters through `hclk`
  alone, the `clk` side takes its reset from the `hclk` side, and the
  register block takes a `COMMIT` again only once the `clk` side's release
  is seen, so a `COMMIT` is answered OKAY only while the `clk` side is out
  of reset (Interface, section 5, Specification, section 7). Two directed
  cases in the bench's `commit_reset` run fail on the old order.
- **Scan enable in shift.** Sign-off and flat timing held `scan_en` by
  case analysis in both modes, so its tree was never timed. Mode `shift`
  now times it as an input against each clock (Specification,
  section 10.6). Nothing needed repair.
- **Top's IR drop on the plan's bump array.** The top met its 2% share
  only with a bump of each rail every 50 um along a column. The bumps now
  stand on the plan's 100 um square pitch for each rail, with columns over
  the partitions' centre lines and VSS 50 um north of VDD, and the top's
  grid carries them with 2 um M8 and M9 straps and M7 over the partitions
  at a hundredth of their side (Specification, section 12, integration
  notes, section 4).
- **Top's clock tree.** The flow takes a partition's mean clock latency
  from its routed report, where it took the midpoint of its timing view's
  earliest and latest register; it sizes the delay stages below the top's
  tap for the tree below the tap, where it matched whole insertions; and
  after routing it picks the threshold flavours of the buffers between the
  tap and the tree's first branch on the extracted wires (Specification,
  section 10.4). The top's tree reads -0.4 ps from the partitions' mean at
  SS, against a share of 10 ps (release 1.2: -1.2 ps).
- **Documents.** When a core reset counts as overlapping the AHB reset and
  what a commit then gives, the clock ranges (`clk` 769 to 840 ps, `hclk`
  2 ns or slower), when a `STATUS` read samples its fields, and that a
  transfer whose data phase ends at S+2 of `hresetn` takes effect
  (Interface, sections 1, 5, 7.5 and 9, Specification, sections 7.2 to
  7.4).

The scripted ECO stage (`make eco`, tools/README.rst, section 7) is
outside `make signoff` and CI. It ran at commit bd75a27, where it made
release 1.1's ECO 1, and the new layout needed no ECO.

## Release 1.2

Release 1.2, commit d88a6ad, is release 1.1's function implemented
again from RTL for a core clock of 769 ps, with spare cells in both levels. Ports, the
function at every port, the latency, the outlines and every other target
of the specification are those of release 1.1. What changed:

- ECO 1 is merged into the RTL, the testbench and the model: a transfer to
  an AHB offset without a register gets ERROR, and `INFO` bits [7:4] read
  revision 1 (Interface, sections 7 and 9). The testbench and model are
  release 1.1's. ECO 1's configuration and targets stay in release 1.1's
  commit; the ECO scripts take their patch, registers and start database
  as inputs (`make eco`, tools/README.rst, section 7).
- The result FIFO's slot clock gates open on every arriving result, so
  that `res_ready`, release 1.1's worst path at the top, no longer reaches
  them; `res_ready` stays unregistered and the credit loop, the 22 entries
  and the pipeline are unchanged (Specification, section 13.2).
- The partition's port budgets are derived again for 769 ps from flat
  timing, with hold budgets of +20 ps on inputs from registers, -10 ps on
  `scan_in` and -45 ps on the key outputs (Partition budgets, sections 3
  to 6). The partition's hold cells fell from 7.35% to 5.74% of its
  cell area.
- Spare cells: 20 clusters in the partition and 22 along the top's column
  (section Spare cells below, Specification, section 11.4).
- The top's clock tree: a tree buffer that stands far outside the box of
  its driver and loads moves into it once the tree is built, and after
  routing the trim changes only the threshold flavours of the tree's
  buffers, so that no clock net is routed again; the clock trim may also
  resize the buffer above a clock gate. The top tree's leaf spread went
  from 41.3 to 20.2 ps at SS (runs/2026-12-22-leaf-spread.rst).
- Sign-off runs with the specification's configurations
  (`signoff/pcl_part.toml`, `signoff/pcl_top.toml`, the core clock read at
  840 ps) and the grade's (`signoff/pcl_part_1300.toml`,
  `signoff/pcl_top_1300.toml`, at 769 ps) on the same databases. Both
  pairs share each level's implementation settings
  (`signoff/pcl_*.impl.toml`).

The runs are in runs/2026-12-21-grade-trial.rst (first layouts at 769 ps),
runs/2026-12-21-grade-full-pass.rst (the second full pass and its
sign-off) and runs/2026-12-22-leaf-spread.rst (the top's tree closed, the
release 1.2 layouts of commit 243b286 and their sign-off), which give the
worst paths before and after each change, the SLVT share and cell area of
each level, and what was not run.
No violation was left for the scripted ECO stage to fix.

## Rebuilding a release

Release 1.2 is rebuilt and signed off with the release bars from a clean
clone of its commit, with the build folder empty or a link to an empty
folder:

    git clone <repository> pcl && cd pcl && git checkout d88a6ad
    make signoff SIGNOFF_FLAGS=--release

Release 1.0 is commit 2b02462 and release 1.1, release 1.0 with ECO 1 on
the routed top, is commit bd75a27. Each is rebuilt and signed off from a
clean clone of its commit, with the build folder empty or a link to an
empty folder:

    git clone <repository> pcl && cd pcl && git checkout 2b02462   # or bd75a27
    make signoff

Release 1.0's run gave SIGNOFF PASS for `pcl_part` and `pcl_top`
(runs/2026-12-21-release-1.0.rst), release 1.1's for `pcl_part` and the
ECO top `pcl_top_eco1` (runs/2026-12-21-release-1.1.rst), each with every
project check.

## Targets and results

Each row gives a target of the specification, its limit and the figures
of the layouts built from commit e8186cd at the 1.30 GHz grade (769 ps) and
at the specification's 1.19 GHz (840 ps), with the run that made them. The
figures come from the `make signoff` runs of commits e8186cd and
dd09816, which gave the same layouts and figures
(runs/2026-12-23-top-tree.rst, sections 4 and 5). Slack is at SS (0.63 V,
100 C) with 5% OCV for setup, and at FF for hold. Rows without a period do
not depend on it.

| Target | Limit | 769 ps | 840 ps | Run |
|---|---|---|---|---|
| Core clock, setup / hold, partition | 0 | +29.6 / +14.5 ps | +100.6 / +14.5 ps | sign-off of pcl_part_1300, pcl_part |
| Core clock, setup / hold, top | 0 | +48.1 / +11.1 ps | +119.1 / +11.1 ps | sign-off of pcl_top_1300, pcl_top |
| Flat timing, func, setup / hold | 0 | +24.7 / +11.9 ps | +95.7 / +11.9 ps | `make checks` |
| Flat timing, shift (100 MHz), setup / hold | 0 | +254.7 / +11.9 ps | | `make checks` |
| Flat timing, `scan_en` in shift, setup / hold | 0 | +7,001.9 ps SS / +44.0 ps FF | | `make checks` |
| Insertion, clk pin to every flop and SRAM | 595 ps | 467.2 ps SS, 315.4 ps FF | | `make checks` |
| Skew over every flop and SRAM | 100 ps | 24.7 ps SS, 27.5 ps FF | | `make checks` |
| Arrival at the five taps | within 20 ps | 3.3 ps SS, 9.3 ps FF | | `make checks` |
| Leaf spread in each tree (share of the skew, at SS) | 25 ps | partitions 16.5 ps, top 20.2 ps | | `make checks` |
| Top's tree against the partitions' mean (share, at SS) | 10 ps | -0.4 ps (FF +15.2 ps, not a limit) | | `make checks` |
| Partition port budgets in flat timing | 0 | worst setup +73.0 ps (wr), hold +25.9 ps (scan_in) | | `make checks` |
| Scan chains, longest clk chain against their mean (project goal) | within 10% | 1,637 or 1,638 flops in each of the ten clk chains, spares included | | `make scan-sim-top` |
| Hold buffers, share of cell area | under 10% | 5.74% partition, 0.77% top | | `make checks` |
| SLVT share of cells | 32% | 10.58% partition, 22.33% top | | `make checks` |
| Spare cells, share of cell area (plan) | about 1% | 1.04% partition, 0.87% top | | `make spares` |
| Partition outline and utilization | square, 46% | 261.36 um square, 45.7% | | sign-off of pcl_part |
| Die area goals | partition 66,500 to 69,500 um2, top at most 306,000 um2 | 68,309 um2, 300,809 um2 | | sign-off of each level |
| Routing layers | partition M1-M6, top M1-M7, M8/M9 power | met | | sign-off, `make checks` |
| Power, partition / top (the top's counts the four partitions) | (estimate) | 143.7 / 615.6 mW | 138.0 / 590.6 mW | sign-off of each level |
| Static IR drop, partition share | 1% | 0.64% | 0.59% | sign-off of pcl_part_1300, pcl_part |
| Static IR drop, top share, on the plan's 100 um bump array | 2% | VDD 1.30%, VSS 1.63% | VDD 1.24%, VSS 1.56% | sign-off of pcl_top_1300, pcl_top |
| Throughput | 1 key per cycle | 1.000 | 1.000 | bench, `+test=workload` |
| Latency, key accepted to result valid | 22 cycles | 19 | 19 | bench, `+test=workload` |
| Cells, partition / top (synthesized) | 44,000 / 24,000 | 13,294 / 11,575 | | sign-off of each level |
| Mutants caught, partition / top | 85%, control 70% | 100% / 100% (control 95% / 100%) | | sign-off of each level |
| Line and branch coverage | 90% | 100% / 100% | | sign-off of each level |

## Spare cells

Each level carries spare cells for metal-only changes, placed after
global placement in clusters of two INVx2, a BUFx4, two NAND2x1, two
NOR2x1, an AOI22x1, an OAI22x1 and a scan flop, with a low and a high tie
(Specification, section 11.4). Every spare input and the flop's D pin are
on the low tie, the gates' outputs are open, and the spare flops are on
`clk` and in the scan chains. The table is `make spares` on the layouts
built from commit e8186cd.

| Level | Clusters | Gates | Flops | Ties | Area | Share of cell area |
|---|---|---|---|---|---|---|
| pcl_part (each copy) | 20 | 180 | 20 | 40 | 26.2 um2 | 1.04% |
| pcl_top | 22 | 198 | 22 | 44 | 28.9 um2 | 0.87% |

![Spare clusters (red) of the partition on its final layout](doc/images/pcl_part_spares.png)
![Spare clusters (red) along the top's column](doc/images/pcl_top_spares.png)

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | the project's simulation models of the kit's SRAMs and clock-gate cell |
| `model/` | reference model (SystemVerilog), the testbench's scoreboard |
| `tb/` | self-checking top-level testbench, the partition bench and the scan shift benches of both levels |
| `constraints/` | SDC of each level, modes func and shift, the core clock at 769 ps or at `CLK_PERIOD_PS` |
| `flow/` | floorplan, power grid, pin, scan, spare, clock and routing scripts and settings by stage, the ECO stage and the writer of the stand-alone constraints |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `designs/`, `signoff/` | sign-off configurations of both levels at both grades, their shared implementation settings, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, partition budgets |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off figures |
| `scripts/` | the project's own checks, the spare report and picture, the generator of the top's bump feed points, the ECO's cone and wire scripts, the sign-off step runner and the pictures |
| `tests/cases/` | the good and bad figure sets of the report scripts, with their generator |

## Use

The tools the project needs are the machine's `signoff` command (the
project's sign-off), the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, OpenSTA, Verilator, KLayout and GNU
patch.

The test command is `make test`, which CI runs. Other targets:

| Command | What it does |
|---|---|
| `make test` | lint, the report scripts on good and bad figures (`make test-checks`), the four-state run, the bench in the four-state simulator, sign-off's lock, design, bench, coverage and mutant checks at both levels (once, since both grades share RTL and bench), the partition flow through placement with its CI checks and equivalence, the floorplan check and the early sign-off runs of both levels at both grades |
| `make sim`, `make sim-verilator`, `make sim-part`, `make xprop` | the twelve bench runs in each simulator, the partition bench, the four-state run |
| `make part`, `make top` | each level from synthesis to its final layout, its LEF and Liberty views, its scan shift simulation, the equivalence of its routed netlist with its RTL and, at the top, the tap arrival reports at SS and FF |
| `make sdc-part`, `make sdc-top`, `make check-sdc` | the stand-alone constraints of each level and mode, and their read-back against the project's constraints |
| `make checks` | flat timing at 769 and 840 ps, the clock report at SS and FF, the boundary slack against the budgets, the cell checks and the stand-alone constraints with their check |
| `make xprop-final` | the four-state run on the routed netlists |
| `make spares`, `make image-spares` | the spare cells of both levels by kind, and their pictures |
| `make signoff` | both levels from a clean build to GDS, the sign-off command with the four configurations, the project's checks at both periods, the four-state runs and the scan flushes |
| `make eco ECO=... ECO_PATCHES=... ECO_REGISTERS=...` | a functional ECO on the routed top (tools/README.rst, section 7) |
| `make image-block` | the picture above, from the top's GDS |

`build/` is made by the flow; a link to a folder elsewhere keeps large runs
out of the checkout.

## Open items

`signoff/pending` lists nothing. What stays open is the limits of the
estimates, margins found thin, and what the new layout left as it was.

- **Sign-off command's launcher.** In the first release-mode run (commit
  b35ce22), `pcl_top_1300`'s mutant check stopped before its bench ran,
  on the sign-off command's own launcher ("Text file busy"), and that run
  failed. The release run of commit d88a6ad passed the same check (30 of
  30 mutants and 20 of 20 control mutants caught). The error was seen
  once in the project's runs; its cause lies in the command and was not
  traced, and a run that meets it fails and is repeated.
- **A rebuilt partition needs its own runs again.** A partition rebuilt
  with byte-equal DEF, netlist, parasitics and views still writes a new
  GDS (its time stamps), so the top's `levels` check fails until the
  partition's sign-off runs have judged that GDS; `make signoff` runs
  them in that order.
- **Estimates.** The SRAMs have the kit's single typical-only views
  (derated 10%) and no layout, so their timing, power and IR drop are
  estimates, and DRC and LVS treat them as black boxes. Sign-off's IR
  analysis draws each partition's power along its centre line; the top's
  grid and bump array are laid out for that (see the integration notes).
- **IR drop in the partition.** The plan expected the partition's static
  drop below about 0.56% at 769 ps. The partition, whose layout is
  release 1.2's, reads 0.59% at 840 ps and 0.64% at 769 ps (release 1.1: 0.51% at 840 ps),
  within the 1% share. The rise at 840 ps comes with the new layout, not
  with the period, and its cause was not traced.
- **Routing reserve at the centre crossing.** Global routing at the top
  keeps 15% of M2 and M4 and nothing on M3, as in release 1.1, and the
  new top routed with no overflow left and no DRC. A reserve on M3 was
  not tried again on the new layout, so the finding of
  runs/2026-12-21-closure.rst (the gcell at `u_part0`'s inner corner one
  track short with 15% on M3) stands.
- **Thin margins.** Hold at FF is +11.1 ps in the top's sign-off and
  +11.9 ps in flat timing, both on the scan path from the result FIFO's
  `slot[20].word[74]` to the scan input of `slot[9].word[133]`. The flow's
  hold margin was not raised.
- **Core resets below the minimum.** A pulse shorter than the 6 ns minimum
  that arrives while the returned reset is still low after an earlier
  release could hold `core_release` low for only two `hclk` cycles, which
  the `clk` side could miss at an `hclk` faster than `clk`. This follows
  from reading the RTL; a sweep of nine pin offsets in the bench never
  produced it.
- **Clock shares at FF.** The shares are judged at SS. At FF the largest
  leaf spread is 23.7 ps (`u_part2`) and the top's tree is 15.2 ps deeper
  than the partitions' mean, which the clock check reports as notes; the
  flow tunes both at SS only. The top's tree has SLVT buffers and longer
  wires and the partitions' LVT buffers, so trees matched at SS part at
  FF; this was reasoned from the trees' make-up and not traced further.
- **ECO stage and spares.** The ECO stage (`make eco`) still copies whole
  fan-in cones as new cells and does not yet draw on the spare cells,
  whose use the specification describes (section 11.4). The new layout
  left no timing violation, so the scripted ECO stage was not run on it.
- **Spare share at the top.** The top's spares take 0.87% of its cell
  area against the plan's "about 1%", because their number follows from
  the reach of a cluster along the column (Specification, section 11.4).
- **Lock check in a clean clone.** `signoff lock` passes in the project's
  checkout. In a clean clone outside it the lock check has nothing to
  compare and is reported not applicable.

What is closed: ECO 1's function merged into RTL, bench and model, with
the ECO scripts kept for the next change; the specification, interface,
integration notes, budgets and review table for the grade; the result
FIFO change and the re-derived partition budgets; spare cells in both
levels, stitched and flushed; both levels from RTL to GDS at 769 ps,
SIGNOFF PASS with the grade's and the specification's configurations at
both levels; flat timing at 769 and 840 ps, the budgets, the cell
checks, the stand-alone constraints, the four-state runs and the scan
flush; the top tree's leaf spread within its share (20.2 ps at SS); CI;
release 1.2, whose release run from a clean clone of commit d88a6ad
passed every step with SIGNOFF PASS for the four configurations; and,
after it, the core reset order, with two directed cases in the bench,
`scan_en` timed in mode `shift` at both levels, the top's IR share on the
plan's bump array, the bench's expectation of `LOST` after core
resets that the synchronizer may miss, which the README listed as open
while the bench was locked, and the top's clock tree within its share
against the partitions' (-0.4 ps at SS against 10 ps). Sign-off's clock skew figure of the
partition is 23.2 ps against its 25 ps share.
