# eresma-dpd

eresma-dpd is the predistorting DVB-S2X APSK mapper and 2x root-raised-cosine interpolator of a satellite gateway
modulator, one macro per carrier. Each cycle of its 1.25 GHz clock it takes one point label from the framer, looks up
a predistorted complex point in a 512-entry correction table chosen by the symbol and its neighbours, and emits two
filtered complex samples to the up-converter: 1.25 Gbaud in, 2.5 GS/s out, at a fixed latency of 13 cycles.
Errors returned by the demodulator adapt the table while traffic runs. The block is written in SystemVerilog and
hardened flat on ASAP7 with OpenROAD-flow-scripts, with five register-file macros (four table copies and an error queue).

![routed dpd](doc/images/layout.png)

Routed `dpd`, base variant laid out from commit `a26c27d` (run `repair_base`), drawn from the hand-off GDS by
`scripts/layout_picture.py` (`make picture`): metal M2 to M9, the register-file macros outlined in blue, the DAC PLL
keep-out hatched in red with the M8 and M9 straps that cross it.

## Status

**This checkout repairs the compute reset with a register access open, and both variants were laid out again from
it and signed off.** In every release up to 2.1, a compute reset (`rst_n` alone) that acted within about one
`reg_clk` period of a register access being performed could perform the access twice, and a table load or readback
open across the reset acted on entry 0 instead of the entry at `TABLE_ADDR`. Now every access is performed exactly
once, and a table access acts on the entry that it addressed (Interface, Compute reset). The change is visible to
software in one place: `TABLE_ADDR` has no reset value any more. No reset changes it, and it is undefined at power-up
until written, so a driver must write it before the first table access, as every table load already does.

`make signoff-variant` built the base from the sources of commit `a26c27d` (8 threads, run `repair_base`) and the
compact derivative from those of commit `22ec71d` (7 threads, run `crossing_compact`), whose RTL differs only in a
comment and synthesizes to the same netlist. Both gave SIGNOFF PASS (31 checks each) with their configurations
`signoff/dpd.toml` and `signoff/dpd_compact.toml`, and the project's own checks passed on both. Their figures are
recorded in `runs/signoff.csv`. `runs/reset_repair.rst` records the fault, the repair, its test and the layouts of
both variants from `a26c27d`, and `runs/crossing_margin.rst` the derivative's setup margin, which that layout
missed, and the layout that meets it. No release run has been made of the repaired design, so release 2.1 (commit
`406a1dc`) remains the last release. It has the fault: a chip that uses 2.1 must not assert `rst_n` alone while a register access is open.
Open items stand in `tb/pending`, which holds one row that lets the project list items, and no item is listed.

The table gives the base's figures at commit `a26c27d` beside those of release 2.1's development build (run
`power_dev`), which its release run repeated. The targets of the specification are those of the 1.1 GHz block; the
grade's own goals (800 ps, 2.5 GS/s, at most 70.05 mW) are met in sign-off's goals check. `runs/runs.csv` holds every
run.

| Target (specification) | Base at `a26c27d` (run `repair_base`) | 2.1 (run `power_dev`) | State |
|---|---|---|---|
| Compute clock 1.1 GHz (909 ps) at SS, 0.63 V, 100 C; grade: 1.25 GHz (800 ps) | setup +34.1 ps (func, SS), +106.0 TT, +143.9 FF; adaptation update +132.7 ps at SS (at least +100) | +30.9, +107.8, +147.9; update +176.3 | met |
| Hold at FF (and every corner) | func +13.9 ps FF, +21.5 TT, +34.1 SS; shift +10.7 FF, +21.5 TT, +34.1 SS | func +14.8, +24.9, +42.3; shift +12.7, +22.4, +42.3 | met |
| Power at TT with the workload; grade goal: at most 70.05 mW | 70.04 mW | 69.99 mW | met (estimate: macro power is the specification's) |
| Mean arrival of `clk` within 10 ps of 2.0's (221.38 ps SS, 138.14 FF; the chip balances against it) | views' report 225.95 ps SS, 140.16 FF; sign-off 229.7 SS, 142.3 FF | 228.59, 141.53; sign-off 232.3, 143.6 | met |
| Register port clock 100 MHz, asynchronous | crossings bounded to one compute period (800 ps) and of listed schemes (`crossings`, `constrained` PASS) | same | met |
| Uncertainty 25 ps setup, 8 ps hold; 5% OCV | `sdc` PASS; 16 exceptions, none added | same | met |
| Input delays 320 ps (symbols), 500 ps (errors); outputs 360 ps (samples); register port 4 ns | from the mean clock arrival; `sdc` PASS; port skew 21.4 ps (at most 40.0) | port skew 23.8 ps | met |
| Modes: functional and scan shift, full scan, clock gating | both modes timed; 5,274 scan flops on 8 chains; scan shift and scan capture simulations PASS | same | met |
| Outline 1.5:1 at 54% starting utilization | 142.722 x 95.040 um; outline and pins equal to 1.0 (`frozen` PASS) | same | met |
| Keep-out: NE square, a quarter of the block height, only M8/M9 power over it | 23.76 um square; no row, cell, pin or M1-M7 shape; only M8, V8 and M9 in the GDS there | same | met |
| Edges: symbols W, errors N, samples E, the rest S | pins placed from the interface of 1.0; LEF outline, signal pins and supply pins equal to 1.2's abstract | same | met |
| Layers: signals M1 to M7, power M8 and M9 | `routing` PASS with top layers M7/M9; own check PASS | same | met |
| SLVT at most 28% of cells | 1.4% (520 of 37,731) | 1.5% (564 of 37,674) | met |
| Static IR drop at most 3% per rail | sign-off: 1.79% VDD (12.5 mV) at 70.04 mW, TT; own analysis with the workload at SS: 2.20% VDD (13.9 mV), 2.00% VSS at 65.54 mW | 1.79%; 2.20% / 2.00% at 65.50 mW | met (estimate: macro power is the specification's) |
| Bit slices within one row height of their sites after routing | 3,796 registers within 0.27 um | same | met |
| Throughput: two samples per cycle, 2.2 GS/s; grade: 2.5 GS/s | 2 samples per cycle, 2.5 GS/s (`goals` PASS) | same | met |
| DRC and LVS | 0 markers beyond the 21,354 of the rules that stock blocks break too; LVS PASS | 0 beyond 21,042; PASS | met |
| Hand-off: GDS, LEF, SS and FF timing models, scan netlist | `make views`, 22 checks pass, models no kinder than the block, LEF outline and pins equal to 1.2's | 22 checks | met |
| About 49,000 cells as placed (original estimate; about 35,000 after trial synthesis) | 37,731 placed, of which 554 spares | 37,674 placed | original estimate missed: see below |

The cell figure is the specification's estimate. Synthesis gives 20,151, 26,052 and 32,750 cells at SPAN 8, 12 and 16,
so the largest accepted span comes nearest and still falls short; nothing was added to reach the figure
(`runs/span_sweep.rst`). Synthesis at 800 ps gives 32,507. The spares are counted apart: they are no logic of the
design. Figures that rest on the register-file macros use their typical-only Liberty and the specification's power
estimates (2.0 mW a table macro, 0.8 mW the queue), so they are estimates.

The 554 spare cells of 1.1 are planned again on each placement in 44 clusters, none of them in use, and every
control cell of the base lies within 13.2 um of a spare of each kind (at most 15 um). A metal-only change is a patch
in `eco/` that `make eco` applies to a copy of `rtl/` and maps onto these spares (`eco/README.md`). The stage was
tried on the routed database of `power_dev` with the test input `tests/eco/trial/queue_full.patch`: 14 spare gates
and one spare flop, every signal net routed again, 0 base cells added, removed, resized or moved, only M1 to M7 and
V1 to V6 changed, and sign-off's frozen, equivalence, timing, routing, DRC and LVS checks passed
(`runs/eco_trial_2_1.rst`; the bench checks fail on the trial, whose `STATUS` differs). That trial and the one on the
derivative below ran on the sources of commit `330e22e`, before the repair, and were not made again.

The flow's own IR analysis with its vectorless power reads 4.08% on VDD at SS (149.02 mW, run `repair_base`). That
estimate sends uncorrelated activity through the carry-save XOR trees of the interpolator, which then draw far more
than with the workload, so it is not the figure that the target counts (`runs/ir_analysis.rst`, `runs/grid_2_0.rst`).

### Release 3.0, the compact derivative (not signed off)

![routed dpd, compact derivative](doc/images/layout_compact.png)

Routed `dpd` of the compact derivative laid out from commit `22ec71d` (run `crossing_compact`), drawn from its
hand-off GDS as above.

Release 3.0 is the base's function on an outline of 131.220 by 87.480 um, 11,479.1 um2, which saves 2,085.2 um2
(15.4%) of 2.1's die, for chips that take a new abstract. It is built from this checkout as the flow variant
`compact` (`flow/compact/`, `signoff/dpd_compact.toml`), beside the base, and `make signoff` builds and signs off
both. Its build from commit `22ec71d` (run `crossing_compact`) gave SIGNOFF PASS, and the project's own checks
passed. Its goals include its own setup margin at SS of at least +15 ps, which it meets at +26.3 ps. Its global route
repairs the register port crossing once more against a bound lowered by 20 ps, in that session alone
(`flow/compact/global_route_crossing.tcl`, `runs/crossing_margin.rst`). **3.0 is still not signed off as a release:**
no release run, views record or power breakdown of the derivative has been made since the repair. The earlier
attempts on its power are recorded in `runs/release_3_0.rst`; the third, which drives each table macro's clock buffer
one stage further up the tree, is the compact variant's script and is in this build.

| Target | 3.0 (run `crossing_compact`) | Base (run `repair_base`) | State of 3.0 |
|---|---|---|---|
| Outline: 1.5:1, at most 11,529 um2 (85% of 2.1's die), whole rows and sites, margin of eight rows | 131.220 x 87.480 um, 11,479.1 um2 (`goals` die_area_um2 PASS) | 142.722 x 95.040 um, 13,564.3 um2 | met |
| Keep-out: NE square of a quarter of the height, whole rows, only M8/M9 power over it | 21.87 um square; no row, cell, pin or M1-M7 shape (own check) | 23.76 um | met |
| Pins on 1.0's edges in 1.0's order, then frozen to the derivative's own interface | pins, pin_order and outline against `signoff/interface_compact.def` (`frozen` PASS) | pins, order and outline of 1.0 | met |
| Setup at SS at least +15 ps; adaptation update at least +100 ps | +26.3 ps (func, SS; `goals` setup_slack_ns PASS), +94.9 TT, +133.9 FF; update +129.8 ps | +34.1; +132.7 | met |
| Hold at every corner | func +10.4 ps FF, +15.8 TT, +30.0 SS; shift +10.4 FF | +13.9; +10.7 | met |
| Power at TT with the workload at most 70.05 mW | 70.04 mW | 70.04 mW | met |
| Static drop at SS with the workload at most 2.7% per rail (`make ir-workload`); sign-off's `ir` within 3% | 2.30% VDD, 2.13% VSS at 65.54 mW; sign-off 1.87% | 2.20%, 2.00%; 1.79% | met |
| Port skew at most 40 ps; slews repaired with 10% margin; SLVT at most 28%; no RVT | 27.3 ps; `electrical` PASS; 1.4% SLVT (512 of 37,839); no RVT | 21.4 ps; 1.4% | met |
| Bit slices within one row height of their sites | 3,796 registers within 0.27 um | same | met |
| 554 spares in 2.1's mix, every control cell within 15 um of each kind | 554 in 44 clusters; farthest control cell 14.2 um | 13.2 um | met |
| Same RTL and synthesis at 800 ps; period 0.8 ns; 2.5 GS/s | synthesized netlist byte-identical to the base's; `goals` PASS | same | met |
| Scan: shift, and load, capture and unload on the routed netlist | `make scan-shift` and `make scan-capture` PASS (5,274 flops, 5,155 against the RTL, 119 against the macro read data) | both PASS | met |
| DRC and LVS | 0 markers beyond the 24,027 of the stock rules; LVS PASS | 0 beyond 21,354 | met |
| Views: GDS, LEF, SS/FF Liberty, netlist, STIL, SPEF, SDC | `make views FLOW_VARIANT=compact`: 22 checks pass, LEF held to `signoff/abstract_compact.lef` | 22 | met |

The mean arrival of `clk` of the derivative is 230.82 ps at SS and 143.18 ps at FF (views' report with the pin
driven), against the base's 225.95 and 140.16 ps. The integration notes give the derivative's outline, pins, straps,
power by class and the chip's share of the drop from its build before the repair (Release 3.0, the compact
derivative).

The ECO stage takes either release as its base. The trial change `tests/eco/trial/queue_full.patch` was mapped onto
15 spare gates and one spare flop of the derivative's routed database of commit `c325018` and routed again (variant
`compact_eco`, `runs/eco_trial_3_0.rst`): sign-off's frozen check found 0 base cells added, removed, resized or moved,
equivalence, timing, routing, DRC and LVS passed, only M1 to M7 and V1 to V6 changed, and the bench checks fail on
the trial's changed `STATUS` as in the trial on 2.1. `make scan-capture` cannot yet judge a metal-only change: it
stops on the used spare flop, whose name is not the RTL's.

`make base-hash` holds the base to 2.1's routed database by SHA-1 at 8 threads, which a clean clone of commit
`1c9ca80` rebuilt to the same file (run `base_rebuild`). It holds from 2.1's commit to commit `330e22e`; the repair
changed the base's RTL, so it now fails by design and `make signoff` no longer runs it. `make base-hash-damage` shows
the comparison refusing a copy with one filler cell moved.

Releases are named by commit, and `doc/releases.csv` lists them:

| Version | Commit | Built by |
|---|---|---|
| 2.1 | `406a1dc` | `make final` in a checkout of that commit: the whole flow at 800 ps (it has the compute reset fault) |
| 2.0 | `0a3de34` | `make final` in a checkout of that commit; `make previous` does this in `build/release_2_0` |
| 1.2 | `49cb32f` | `make final` in a checkout of that commit: release 1.1 rebuilt from its commit, then the patch of 1.2 on its spare cells |
| 1.1 | `786e537` | `make final` in a checkout of that commit: the whole flow, with 554 spare cells, the ECO stage and timing models no kinder than the block |
| 1.0 | `310bb31` | `make final` in a checkout of that commit: the whole flow |

The RTL, model, bench and documents of this checkout describe the repaired design, whose register map keeps `ID`'s
revision 2. `make interface-start` rebuilds 1.0 from its commit to write the start file of the frozen check of the
interface (`signoff/interface_1_0.def`), and `make reference-lef` writes the abstract of 1.2
(`signoff/abstract_1_2.lef`), which the view check holds the LEF to.

Still open, and not part of any target: the control mutant that removes the reset of the interpolator's delay line
survives (see Verification), and figures that rest on the register-file macros are estimates. The scan capture
simulation (`make scan-capture`) loads, captures with `scan_en` at 0 and unloads through the scan path gates on the
routed netlists of both variants, and passes on both; the capture edge itself is not timed. The review of the repair
left one minor point as it is: the `rst_n` term in the enable of `TABLE_ADDR` has no effect that a port can show.

Verification: nine bench runs pass on the RTL at 800 ps and on both netlists of each build (`bench`, `gatesim`),
with 100% of lines and 99.3% of branches covered and 100% and 95% of the drawn mutants caught (runs `repair_base`
and `crossing_compact`). The `reset_compute` run sweeps a compute reset across a table load, a readback and a `COEF`
write at every `clk` edge of the access, and fails on the RTL before the repair (`runs/reset_repair.rst`). Sign-off's
faults check plants three deliberate bugs of the saturation flag and two four-state bugs in copies, and each is
caught. The project's own four-state simulation, scan shift and scan capture simulations, routed-design check, scan
enable check and update path check pass on both builds, and `make views-damage` catches all 23 damaged views of
each (24 cases pass). Earlier builds showed the other own checks failing on bad inputs: `make spares-damage` caught 7
damaged spares of 7 and `make eco-patch-damage` the ECO copy on a stale patch (`power_dev`), `make update-path`
failed on the build `power_first` at +72.2 ps, and the power breakdown fails on a total 5% away and on an activity
without a tenth of its pins (`make power-damage`). The endpoint comparison (`make compare`, `make compare-damage`)
proves 2.1's synthesis against 2.0's and runs at 2.1's commit; the repair changed this synthesis, so it no longer
applies here. In the drawn mutants the lost reset of the interpolator's delay line survives (survivor 108): no port
can show it, because after a compute reset every coefficient is 0 until the register port writes one, and the
64-cycle quiet window of the register port flushes the line with zero points first.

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
| `make signoff` | Both variants side by side, the base (`base`, 8 threads) and 3.0 (`compact`, 7 threads): each database, its views, its sign-off run, then `scan-shift`, `scan-capture`, `check-routed`, `ir`, `ir-workload`, `update-path` and `scan-enable`; then `four-state` on the RTL |
| `make signoff-variant FLOW_VARIANT=...` | The same for one variant, such as `compact_eco` |
| `make base-hash`, `make base-hash-damage` | The base's routed database against 2.1's release run by SHA-1 (`doc/releases.csv`), which holds from 2.1's commit to `330e22e`; the comparison seen to refuse a changed copy |
| `make scan-capture`, `make scan-capture-damage` | Load, one capture edge with `scan_en` at 0, and unload on the routed netlist, each flop against the RTL's next state or the macro read data; seen to fail on a damaged scan path gate and on a damaged functional gate |
| `make ir-grt` | Static drop and power of a global route with a sign-off run's workload activity, to judge a floorplan trial |
| `make interface FLOW_VARIANT=compact`, `make abstract FLOW_VARIANT=compact` | The derivative's own interface and abstract, written only from a build whose sign-off run passed `frozen` |
| `make previous`, `make compare`, `make compare-damage` | Release 2.0 built in a clone of its commit (`build/release_2_0`); every endpoint of 2.1's synthesis proved against 2.0's (at 2.1's commit; the repaired RTL differs), a register behind a clock gate compared as the gate's enable selecting its data or its held value; that comparison seen to fail on damaged inputs, a new gate without its reset term among them |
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
| `tb/` | The self-checking testbench and `tb/pending`, the list of open items |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: outline, keep-out, macros, pins, power grid, bit slices, scan swap, spare cells, the ECO stage |
| `scripts/` | Flow checks and pictures |
| `signoff/` | Sign-off configurations of 2.1 (`dpd.toml`), of the compact derivative (`dpd_compact.toml`) and of a metal-only change of each (`dpd_eco.toml`, `dpd_compact_eco.toml`), the specification's locked limits for each (`dpd.limits.toml`, `dpd_compact.limits.toml`), the interfaces of release 1.0 and of the derivative, and the abstracts of release 1.2 and of the derivative |
| `eco/` | Patches of a metal-only change of the release; none is pending |
| `tests/` | Test inputs of the project's own checks: damaged netlists, views and spares, and the trial change of the ECO stage |
| `doc/` | Plan (the specification), Interface, integration notes, design review |
| `runs/` | The table of runs and a record of each run that decided something |
