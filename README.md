# eresma-dpd

eresma-dpd is the predistorting DVB-S2X APSK mapper and 2x root-raised-cosine interpolator of a satellite gateway
modulator, one macro per carrier. Each cycle of its 1.1 GHz clock it takes one point label from the framer, looks up a
predistorted complex point in a 512-entry correction table chosen by the symbol and its neighbours, and emits two
filtered complex samples to the up-converter: 1.1 Gbaud in, 2.2 GS/s out, at a fixed latency of 13 cycles.
Errors returned by the demodulator adapt the table while traffic runs. The block is written in SystemVerilog and
hardened flat on ASAP7 with OpenROAD-flow-scripts, with five register-file macros (four table copies and an error queue).

![routed dpd](doc/images/layout.png)

Routed `dpd` at SPAN 16 (run `trial`, drawn by `scripts/placement_picture.py`): table macros in blue, bit-slice
registers of the interpolator in colour, the DAC PLL keep-out in red.

## Status

The design is **not signed off**. The base variant was rebuilt from synthesis to GDS (commit `cb73a22`, 8 threads) and
judged by a whole sign-off run, which fails three items (`runs/base_signoff.rst`): hold in shift mode at FF by 3.2 ps
on two paths from `rst_n` (in `signoff/pending`), the clock slew of one register port clock leaf at TT (74.3 ps against
60 ps, 11 flops), and the recorded cell area, which the larger hold margin moved. A scripted ECO stage for the first two
is planned and not yet written. The hand-off views, the flow's IR analysis with the M9 feeds and the release run are
not done. The RTL and the outline are frozen (die 142.722 x 95.040 um, 53.99% starting utilization).

The table still gives the figures of the sign-off run `first_signoff` on the routed database of run `trial`
(commit `984258b`, `runs/first_signoff.rst`), except where it names the run `base_signoff`. `runs/runs.csv` holds
every run.

| Target (specification) | Measured | State |
|---|---|---|
| Compute clock 1.1 GHz (909 ps) at SS, 0.63 V, 100 C | setup +35.8 ps (func, SS), +140.8 TT, +197.1 FF | met |
| Hold at FF (and every corner) | `base_signoff`: func +16.2 ps FF, +26.0 TT, +44.1 SS; shift -3.2 ps FF (2 paths from `rst_n`), +1.5 TT, +4.7 SS | open, in `signoff/pending` |
| Register port clock 100 MHz, asynchronous | crossings bounded and of listed schemes (`crossings`, `constrained` PASS) | met |
| Uncertainty 25 ps setup, 8 ps hold; 5% OCV | `sdc` PASS | met |
| Input delays 320 ps (symbols), 500 ps (errors); outputs 360 ps (samples); register port 4 ns | from the mean clock arrival; `sdc` PASS; port skew 23.5 ps | met |
| Modes: functional and scan shift, full scan, clock gating | both modes timed; 5,273 scan flops on 8 chains (7 on `clk`, 1 on `reg_clk`); 98 clock gates; scan shift simulation PASS | met but for the hold miss above |
| Outline 1.5:1 at 54% starting utilization | 142.722 x 95.040 um, 53.99% | met |
| Keep-out: NE square, a quarter of the block height, only M8/M9 power over it | 23.76 um square; no row, cell, pin or M1-M7 shape | met |
| Edges: symbols W, errors N, samples E, the rest S | pin sides checked | met |
| Layers: signals M1 to M7, power M8 and M9 | `routing` PASS with top layers M7/M9; own check PASS | met |
| SLVT at most 28% of cells | 4.0% (1,389 of 35,090) | met |
| Static IR drop at most 3% per rail | 2.29% (16.0 mV), workload power 65.05 mW | met (estimate: macro power is the specification's) |
| Bit slices within one row height of their sites after routing | 3,796 registers within 0.27 um | met |
| Throughput: two samples per cycle, 2.2 GS/s | 2 samples per cycle, 2.2 GS/s (`goals` PASS) | met |
| DRC and LVS | 0 markers beyond the stock blocks'; LVS PASS | met |
| About 49,000 cells as placed (original estimate; about 35,000 after trial synthesis) | 35,090 at SPAN 16 (`trial`); 38,313 with taps and fill counted (`base_signoff`) | original estimate missed: see below |

The cell figure is the specification's estimate. Synthesis gives 20,151, 26,052 and 32,750 cells at SPAN 8, 12 and 16,
so the largest accepted span comes nearest and still falls short; nothing was added to reach the figure
(`runs/span_sweep.rst`). Figures that rest on the register-file macros use their typical-only Liberty and the
specification's power estimates (2.0 mW a table macro, 0.8 mW the queue), so they are estimates.

Verification: eight bench runs pass on the RTL and on both netlists (`bench`, `gatesim`), with 100% of lines and
99.3% of branches covered and 100% and 95% of the drawn mutants caught. The project's own four-state simulation, scan
shift simulation and routed-design check pass. In some mutant draws the lost reset of the interpolator's delay line
survives: no port can show it, because after a compute reset every coefficient is 0 until the register port writes one,
and the 64-cycle quiet window of the register port flushes the line with zero points first.

## Tools

The project needs these installed tools and takes them from PATH: `signoff` (the sign-off command; only its SIGNOFF
PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with its slang front end),
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. The ASAP7 platform of OpenROAD-flow-scripts is the only kit
used, and none of its files is copied here.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants on the RTL, then the flow through placement with its checks, the floorplan check and `signoff run --early` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | The flow stages; each saves its database under `build/dpd` and is redone only when its inputs' content changes |
| `make bench` | `signoff run signoff/dpd.toml --only lock,design,bench,coverage,mutants` |
| `make views` | Hand-off views: GDS, LEF, SS and FF Liberty (one corner a session), scan netlist, SPEF, SDC |
| `make signoff` | Every stage to GDS, the whole sign-off run, then `four-state`, `scan-shift` and `check-routed` |
| `python3 tests/cases/generate.py` | Writes the bench's vectors from the reference model |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | The design, one module per file (top `dpd`) |
| `models/` | Simulation models of the register-file macros and the clock gate cell |
| `model/`, `tests/cases/` | The bit-exact reference model and the bench's generated vectors |
| `tb/` | The self-checking testbench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: outline, keep-out, macros, pins, power grid, bit slices, scan swap |
| `scripts/` | Flow checks and pictures |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `doc/` | Plan (the specification), Interface, design review |
| `runs/` | The table of runs and a record of each run that decided something |
