# eresma-dpd

eresma-dpd is the predistorting DVB-S2X APSK mapper and 2x root-raised-cosine interpolator of a satellite gateway
modulator, one macro per carrier. Each cycle of its 1.25 GHz clock it takes one point label from the framer, looks up
a predistorted complex point in a 512-entry correction table chosen by the symbol and its neighbours, and emits two
filtered complex samples to the up-converter: 1.25 Gbaud in, 2.5 GS/s out, at a fixed latency of 13 cycles.
Errors returned by the demodulator adapt the table while traffic runs. The block is written in SystemVerilog and
hardened flat on ASAP7 with OpenROAD-flow-scripts, with five register-file macros (four table copies and an error queue).

![routed dpd](doc/images/layout.png)

Routed `dpd` of release 2.1, development build (run `power_dev`), drawn from the hand-off GDS by
`scripts/layout_picture.py` (`make picture`): metal M2 to M9, the register-file macros outlined in blue, the DAC PLL
keep-out hatched in red with the M8 and M9 straps that cross it.

## Status

**Version 2.1 is commit `406a1dc`.** It is the power recovery of the 1.25 GHz grade and a drop-in for release 2.0,
signed off: from a clean clone of that commit with an empty build folder, `make signoff`, `make views` and
`signoff run signoff/dpd.toml --release` passed on one build in 92 min on 8 threads (run `release_2_1`,
`runs/release_2_1.rst`), with SIGNOFF PASS and the release bars. The release run's own report was read: 102 of its
103 figures equal those of the development build `power_dev`, and its routed database is the same file. Its `lock`
check was not applicable, since the clone had no locked copy of the limits beside it; CI compares the lock. It draws 69.99 mW at TT with the workload,
against 73.45 mW of 2.0 and the goal of at most 70.05 mW in `signoff/dpd.toml`. Version 2.0 (commit `0a3de34`) and
version 1.2 (commit `49cb32f`) stay buildable from their own commits.

Release 2.1 keeps the RTL of 2.0, whose synthesis it repeats: `make compare` finds all 6,062 endpoints of the netlist
equal in structure to 2.0's, 954 of them through the same clock gates. The same ports, pins, pin order and outline,
M9 supply straps, register map (`ID` keeps revision 2) and behaviour in every cycle follow. The power comes from the
flow after placement (`runs/power_2_0.rst`, `runs/release_2_1.rst`):

- The clock tree clusters up to 30 register sinks under a leaf buffer and adds no dummy loads (clock tree 6.96 to
  4.32 mW in the breakdown). Two BUFx16f between the `clk` pin and the tree's root keep the mean arrival of `clk`
  within 10 ps of 2.0's, by the views' clock report (228.59 against 221.38 ps at SS, 141.53 against 138.14 ps at FF)
  and by sign-off's own measure, which counts a BUFx4 driving the pin (232.3 against 237.5 ps at SS).
- The first hold buffer of each scan path from a register's output to scan inputs is an AND with `scan_en` (2,694
  gates), so those paths stop switching in the functional mode (0.75 to 0.01 mW).
- Power recovery after timing repair downsizes cells with slack, but not those of the one-cycle adaptation update.

The development build of commit `406a1dc`'s sources (run `power_dev`) gave SIGNOFF PASS with `signoff/dpd.toml` and
its record, and the own checks passed. Its figures are recorded in `runs/signoff.csv`. The breakdown of its power by
class and unit (`make power-breakdown`) adds to sign-off's total within 0.09%, as does 2.0's (`make power-previous`).
Open items stand in `tb/pending`, which the locked bench allows; it holds one row that lets the project list items,
and no item is listed.

### Release 3.0, the compact derivative (not signed off)

![routed dpd, compact derivative](doc/images/layout_compact.png)

Routed `dpd` of the compact derivative, development build (run `compact_dev`), drawn from its hand-off GDS as above.

Release 3.0 is 2.1's function on an outline of 131.220 by 87.480 um, 11,479.1 um2, which saves 2,085.2 um2 (15.4%) of
2.1's die, for chips that take a new abstract. It is built from this checkout as the flow variant `compact`
(`flow/compact/`, `signoff/dpd_compact.toml`), beside 2.1, and `make signoff` builds and signs off both. **3.0 is not
signed off:** its development build (run `compact_dev`, the sources of commit `c325018`) draws 70.07 mW against the
goal of at most 70.05 mW, and sign-off's `goals` check fails on it. Every other check of sign-off passed on that
build, as did the project's own checks, and its figures are recorded in `runs/signoff.csv` under `dpd_compact`. The
attempts on the power are recorded in `runs/release_3_0.rst`. The third, which drives each table macro's clock buffer
one stage further up the tree, gave SIGNOFF PASS as a trial (run `compact_macro`: 70.00 mW, setup +24.8 ps at SS,
hold +15.1 ps at FF, `record` within 2%), and its script is now the compact variant's. The compact variant has not
yet been rebuilt from these sources, the project's own checks have not run on that database and the change has had
no review, so 2.1 remains the signed-off release.

| Target | 3.0 (run `compact_dev`) | 2.1 (run `power_dev`) | State of 3.0 |
|---|---|---|---|
| Outline: 1.5:1, at most 11,529 um2 (85% of 2.1's die), whole rows and sites, margin of eight rows | 131.220 x 87.480 um, 11,479.1 um2 (`goals` die_area_um2 PASS) | 142.722 x 95.040 um, 13,564.3 um2 | met |
| Keep-out: NE square of a quarter of the height, whole rows, only M8/M9 power over it | 21.87 um square; no row, cell, pin or M1-M7 shape (own check) | 23.76 um | met |
| Pins on 1.0's edges in 1.0's order, then frozen to the derivative's own interface | `frozen` ports and pin_order against 1.0 PASS on this build; later builds: pins, pin_order and outline against `signoff/interface_compact.def` PASS | pins, order and outline of 1.0 | met |
| Setup at SS at least +15 ps; adaptation update at least +100 ps | +24.6 ps (func, SS), +97.7 TT, +136.1 FF; update +159.9 ps | +30.9; +176.3 | met |
| Hold at every corner | func +15.1 ps FF, +27.1 TT, +43.7 SS; shift +14.1 FF | +14.8; +12.7 | met |
| Power at TT with the workload at most 70.05 mW | 70.07 mW | 69.99 mW | **missed by 0.02 mW** |
| Static drop at SS with the workload at most 2.7% per rail (`make ir-workload`); sign-off's `ir` within 3% | 2.30% VDD, 2.13% VSS at 65.57 mW; sign-off 1.87% | 2.20%, 2.00%; 1.79% | met |
| Port skew at most 40 ps; slews repaired with 10% margin; SLVT at most 28%; no RVT | 20.5 ps; `electrical` PASS; 1.5% SLVT (559 of 37,732); no RVT | 23.8 ps; 1.5% | met |
| Bit slices within one row height of their sites | 3,796 registers within 0.27 um | same | met |
| 554 spares in 2.1's mix, every control cell within 15 um of each kind | 554 in 44 clusters; farthest control cell 14.9 um | 13.2 um | met |
| Same RTL and synthesis at 800 ps; period 0.8 ns; 2.5 GS/s | synthesized netlist byte-identical to the base's; `goals` PASS | same | met |
| Scan: shift, and load, capture and unload on the routed netlist | `make scan-shift` and `make scan-capture` PASS (5,274 flops, 5,155 against the RTL, 119 against the macro read data) | both PASS | met |
| DRC and LVS | 0 markers beyond the 23,929 of the stock rules; LVS PASS | 0 beyond 21,042 | met |
| Views: GDS, LEF, SS/FF Liberty, netlist, STIL, SPEF, SDC | `make views FLOW_VARIANT=compact`: 22 checks pass, LEF held to `signoff/abstract_compact.lef` | 22 | met |

The mean arrival of `clk` moves by less than 2 ps from 2.1's (views' report with the pin driven: 229.83 ps at SS and
142.95 ps at FF, against 228.59 and 141.53 ps). The integration notes give the derivative's outline, pins, straps,
power by class and the chip's share of the drop (Release 3.0, the compact derivative).

The ECO stage takes either release as its base. The trial change `tests/eco/trial/queue_full.patch` was mapped onto
15 spare gates and one spare flop of the derivative's routed database and routed again (variant `compact_eco`,
`runs/eco_trial_3_0.rst`): sign-off's frozen check found 0 base cells added, removed, resized or moved, equivalence,
timing, routing, DRC and LVS passed, only M1 to M7 and V1 to V6 changed, and the bench checks fail on the trial's
changed `STATUS` as in the trial on 2.1. `make scan-capture` cannot yet judge a metal-only change: it stops on the
used spare flop, whose name is not the RTL's.

The base variant is held to 2.1: `make base-hash` compares its routed database with 2.1's release run by SHA-1 at 8
threads, and a clean clone of commit `1c9ca80` rebuilt it to the same file (run `base_rebuild`). `make base-hash-damage`
shows the comparison refusing a copy with one filler cell moved.

Releases are named by commit, and `doc/releases.csv` lists them:

| Version | Commit | Built by |
|---|---|---|
| 2.1 | `406a1dc` | `make final`: the whole flow on `rtl/` at 800 ps |
| 2.0 | `0a3de34` | `make final` in a checkout of that commit; `make previous` does this in `build/release_2_0` |
| 1.2 | `49cb32f` | `make final` in a checkout of that commit: release 1.1 rebuilt from its commit, then the patch of 1.2 on its spare cells |
| 1.1 | `786e537` | `make final` in a checkout of that commit: the whole flow, with 554 spare cells, the ECO stage and timing models no kinder than the block |
| 1.0 | `310bb31` | `make final` in a checkout of that commit: the whole flow |

The RTL, model, bench and documents of this checkout describe 2.1. The bench and its vectors are those of 1.2 and are
locked. `make interface-start` rebuilds 1.0 from its commit to write the start file of the frozen check of the
interface (`signoff/interface_1_0.def`), and `make reference-lef` writes the abstract of 1.2
(`signoff/abstract_1_2.lef`), which the view check holds the LEF to.

Still open, and not part of any target: the control mutant that removes the reset of the interpolator's delay line
survives (see Verification), and figures that rest on the register-file macros are estimates. The scan capture
simulation (`make scan-capture`) now loads, captures with `scan_en` at 0 and unloads through the scan path
gates (2,694 in 2.1, 2,660 in the derivative) on the routed netlists of both, and passes on both; the capture edge
itself is not timed.

The table gives 2.1's figures from its development build (run `power_dev`, the sources of commit `406a1dc`),
whose figures the release run `release_2_1` repeated (its own report read), beside those of release 2.0 (run `grade_dev`). The targets of the specification are those of
the 1.1 GHz block; the grade's own goals (800 ps, 2.5 GS/s, at most 70.05 mW) are met in sign-off's goals check.
`runs/runs.csv` holds every run.

| Target (specification) | 2.1 (800 ps) | 2.0 (800 ps) | State |
|---|---|---|---|
| Compute clock 1.1 GHz (909 ps) at SS, 0.63 V, 100 C; grade: 1.25 GHz (800 ps) | setup +30.9 ps (func, SS), +107.8 TT, +147.9 FF; adaptation update +176.3 ps at SS (at least +100) | +26.1, +106.9, +141.9; update +172.6 | met |
| Hold at FF (and every corner) | func +14.8 ps FF, +24.9 TT, +42.3 SS; shift +12.7 FF, +22.4 TT, +42.3 SS; the worst FF paths end at registers' scan inputs | func and shift +16.7, +25.9, +40.1 (the FF path ended at a macro pin: estimate) | met |
| Power at TT with the workload; grade goal of 2.1: at most 70.05 mW | 69.99 mW, of which 26.86 mW standard cells (breakdown) | 73.45 mW, 30.31 mW standard cells | met (estimate: macro power is the specification's) |
| Mean arrival of `clk` within 10 ps of 2.0's (the chip balances against it) | views' report 228.59 ps SS, 141.53 FF; sign-off 232.3 SS, 143.6 FF | 221.38, 138.14; sign-off 237.5, 144.7 | met |
| Register port clock 100 MHz, asynchronous | crossings bounded to one compute period (800 ps) and of listed schemes (`crossings`, `constrained` PASS) | same | met |
| Uncertainty 25 ps setup, 8 ps hold; 5% OCV | `sdc` PASS; 16 exceptions, none added | same | met |
| Input delays 320 ps (symbols), 500 ps (errors); outputs 360 ps (samples); register port 4 ns | from the mean clock arrival; `sdc` PASS; port skew 23.8 ps (at most 40.0) | port skew 13.9 ps | met |
| Modes: functional and scan shift, full scan, clock gating | both modes timed; 5,274 scan flops on 8 chains, 2,694 scan path gates; 98 clock gates; scan shift simulation PASS; shift setup +1643.2 ps at SS | 5,274 flops, no gates; +1650.8 | met |
| Outline 1.5:1 at 54% starting utilization | 142.722 x 95.040 um, 53.63%; outline and pins equal to 1.0 (`frozen` PASS) | same | met |
| Keep-out: NE square, a quarter of the block height, only M8/M9 power over it | 23.76 um square; no row, cell, pin or M1-M7 shape; only M8, V8 and M9 in the GDS there | same | met |
| Edges: symbols W, errors N, samples E, the rest S | pins placed from the interface of 1.0; LEF outline, signal pins and supply pins equal to 1.2's abstract | same | met |
| Layers: signals M1 to M7, power M8 and M9 | `routing` PASS with top layers M7/M9; own check PASS | same | met |
| SLVT at most 28% of cells | 1.5% (564 of 37,674) | 3.6% (1,384 of 38,677) | met |
| Static IR drop at most 3% per rail | sign-off: 1.79% VDD (12.5 mV) at 69.99 mW, TT; own analysis with the workload at SS: 2.20% VDD (13.9 mV), 2.00% VSS at 65.50 mW | 1.79% at 73.45 mW; 2.20% / 2.01% at 68.42 mW | met (estimate: macro power is the specification's) |
| Bit slices within one row height of their sites after routing | 3,796 registers within 0.27 um | same | met |
| Throughput: two samples per cycle, 2.2 GS/s; grade: 2.5 GS/s | 2 samples per cycle, 2.5 GS/s (`goals` PASS) | same | met |
| DRC and LVS | 0 markers beyond the 21,042 of the rules that stock blocks break too; LVS PASS | 0 beyond 21,023; PASS | met |
| Hand-off: GDS, LEF, SS and FF timing models, scan netlist | `make views`, 22 checks pass, models no kinder than the block, LEF outline and pins equal to 1.2's | 22 checks | met |
| About 49,000 cells as placed (original estimate; about 35,000 after trial synthesis) | 37,674 placed, of which 554 spares | 38,677 placed | original estimate missed: see below |

The cell figure is the specification's estimate. Synthesis gives 20,151, 26,052 and 32,750 cells at SPAN 8, 12 and 16,
so the largest accepted span comes nearest and still falls short; nothing was added to reach the figure
(`runs/span_sweep.rst`). Synthesis at 800 ps gives 32,351. The spares are counted apart: they are no logic of the
design. Figures that rest on the register-file macros use their typical-only Liberty and the specification's power
estimates (2.0 mW a table macro, 0.8 mW the queue), so they are estimates.

The 554 spare cells of 1.1 are planned again on the placement of 2.1 in 44 clusters, none of them in use, and every
control cell lies within 13.2 um of a spare of each kind (at most 15 um). A metal-only change of 2.1 is a patch in
`eco/` that `make eco` applies to a copy of `rtl/` and maps onto these spares (`eco/README.md`). The stage was tried on the routed database of `power_dev` with the test input
`tests/eco/trial/queue_full.patch`: 14 spare gates and one spare flop, every signal net routed again, 0 base cells
added, removed, resized or moved, only M1 to M7 and V1 to V6 changed, and sign-off's frozen, equivalence, timing,
routing, DRC and LVS checks passed (`runs/eco_trial_2_1.rst`; the bench checks fail on the trial, whose `STATUS` differs).

The flow's own IR analysis with its vectorless power reads 4.32% on VDD at SS (145.10 mW, run `power_dev`). That
estimate sends uncorrelated activity through the carry-save XOR trees of the interpolator, which then draw far more
than with the workload, so it is not the figure that the target counts (`runs/ir_analysis.rst`, `runs/grid_2_0.rst`).

Verification: nine bench runs, locked as they stand for 1.2, pass on the RTL at 800 ps and on both netlists of the
build (`bench`, `gatesim`), with 100% of lines and 99.3% of branches covered and 100% and 95% of the drawn mutants
caught, drawn on the RTL of 2.0, which 2.1 keeps. Sign-off's faults check plants three deliberate bugs of the
saturation flag and two four-state bugs in copies, and each is caught. The project's own four-state simulation, scan
shift simulation, routed-design check, scan enable check and update path check pass on `power_dev`. The endpoint
comparison against 2.0 fails on a netlist with one gate of the accept select swapped, on a listed endpoint that does
not change, on a new clock gate without its reset term and on one whose test enable is tied low (`make
compare-damage`). The power breakdown fails on a total 5% away and on an activity without a tenth of its pins (`make
power-damage`), and `make update-path` failed on the build `power_first` at +72.2 ps. On `power_dev`, `make views-damage` catches all 23 damaged views (24 cases pass, a scan path gate enabled by another net among them), `make spares-damage` 7 damaged spares of 7, and `make eco-patch-damage` shows the ECO copy failing on a stale patch. In the drawn
mutants the lost reset of the interpolator's delay line survives (survivor 108): no port can show it, because after
a compute reset every coefficient is 0 until the register port writes one, and the 64-cycle quiet window of the
register port flushes the line with zero points first.

## Tools

The project needs these installed tools and takes them from PATH: `signoff` (the sign-off command; only its SIGNOFF
PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with its slang front end),
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. The ASAP7 platform of OpenROAD-flow-scripts is the only kit
used, and none of its files is copied here.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants on the RTL, then the flow of both variants at 800 ps through placement, side by side, with their checks, the floorplan check and `signoff run --early` |
| `make final` | The release database: the whole flow on `rtl/` (flow variant `base`, the default) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route` | The flow stage by stage; each saves its database under `build/dpd` and is redone only when its inputs' content changes |
| `make bench` | `signoff run signoff/dpd.toml --only lock,design,bench,coverage,mutants` |
| `make views` | Hand-off views: GDS, LEF, late and early SS and FF Liberty (one corner a session), scan netlist, scan chains (STIL), SPEF, SDC of each mode, each checked against the routed database, and the LEF's outline and pins against the abstract of 1.2 |
| `make views-damage` | Damages each view once in a copy and expects its check to fail |
| `make picture` | The layout picture above, from the hand-off GDS |
| `make ir`, `make ir-workload` | Static IR drop at SS with the M9 feeds, at the flow's power and at the workload's (after a sign-off run) |
| `make update-path` | Worst setup slack of the one-cycle adaptation update at SS (in a metal-only change also in its base and through each tapped net) |
| `make scan-enable` | Slew and capacitance on the fanout of `scan_en` at SS and FF, with its case analysis removed |
| `make signoff` | Both releases side by side, 2.1 (`base`, 8 threads) and 3.0 (`compact`, 7 threads): each database, its views, its sign-off run, then `scan-shift`, `scan-capture`, `check-routed`, `ir`, `ir-workload`, `update-path`, `scan-enable` and, for the base, `base-hash`; then `four-state` on the RTL |
| `make signoff-variant FLOW_VARIANT=...` | The same for one variant, such as `compact_eco` |
| `make base-hash`, `make base-hash-damage` | The base's routed database against 2.1's release run by SHA-1 (`doc/releases.csv`); the comparison seen to refuse a changed copy |
| `make scan-capture`, `make scan-capture-damage` | Load, one capture edge with `scan_en` at 0, and unload on the routed netlist, each flop against the RTL's next state or the macro read data; seen to fail on a damaged scan path gate and on a damaged functional gate |
| `make ir-grt` | Static drop and power of a global route with a sign-off run's workload activity, to judge a floorplan trial |
| `make interface FLOW_VARIANT=compact`, `make abstract FLOW_VARIANT=compact` | The derivative's own interface and abstract, written only from a build whose sign-off run passed `frozen` |
| `make previous`, `make compare`, `make compare-damage` | Release 2.0 built in a clone of its commit (`build/release_2_0`); every endpoint of this synthesis proved against 2.0's, a register behind a clock gate compared as the gate's enable selecting its data or its held value; that comparison seen to fail on damaged inputs, a new gate without its reset term among them |
| `make power-breakdown`, `make power-previous`, `make power-damage` | Power at TT with the workload split by class and by unit, for this build (after a sign-off run) and for release 2.0 in its clone, the parts held to sign-off's total within 1%; the breakdown seen to fail on a wrong total and on a short activity |
| `make grade-timing`, `make reference-lef` | Release 1.2 built in a clone of its commit (`build/release_1_2`); its routed database timed at 800 ps; its abstract written to `signoff/abstract_1_2.lef` |
| `make spare-table`, `make spares-damage` | Lists the spare cells and their places in `doc/spares.csv`; damages the spares of a copy and expects the routed-design check to fail on each |
| `make eco`, `make eco-layers`, `make eco-patch-damage` | A metal-only change: the patches of `eco/` (or of `ECO_PATCH_DIR`, such as the trial `tests/eco/trial`) on a copy of `rtl/`, mapped onto the spares of the routed base (variant `eco`, judged by `signoff/dpd_eco.toml`; with `FLOW_VARIANT=compact` the derivative is the base, variant `compact_eco`, judged by `signoff/dpd_compact_eco.toml`); the GDS layers that the change alters; the copy seen to fail on a stale patch |
| `make interface-start` | Builds release 1.0 from its commit and writes the start file of the frozen check, `signoff/interface_1_0.def` |
| `python3 tests/cases/generate.py` | Writes the bench's vectors from the reference model |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | The design, one module per file (top `dpd`) |
| `models/` | Simulation models of the register-file macros and the clock gate cell |
| `model/`, `tests/cases/` | The bit-exact reference model and the bench's generated vectors |
| `tb/` | The self-checking testbench, locked, and `tb/pending`, the list of open items |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: outline, keep-out, macros, pins, power grid, bit slices, scan swap, spare cells, the ECO stage |
| `scripts/` | Flow checks and pictures |
| `signoff/` | Sign-off configurations of 2.1 (`dpd.toml`), of the compact derivative (`dpd_compact.toml`) and of a metal-only change of each (`dpd_eco.toml`, `dpd_compact_eco.toml`), the specification's locked limits for each (`dpd.limits.toml`, `dpd_compact.limits.toml`), the interfaces of release 1.0 and of the derivative, and the abstracts of release 1.2 and of the derivative |
| `eco/` | Patches of a metal-only change of the release; none is pending |
| `tests/` | Test inputs of the project's own checks: damaged netlists, views and spares, and the trial change of the ECO stage |
| `doc/` | Plan (the specification), Interface, integration notes, design review |
| `runs/` | The table of runs and a record of each run that decided something |
