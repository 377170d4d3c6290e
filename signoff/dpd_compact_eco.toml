include = ["signoff/dpd_compact.limits.toml", "signoff/dpd.common.toml"]
name = "dpd_compact"

# The ECO synthesizes its own copy of rtl/ with the patches, which is the design judged here. The record is the
# derivative's.
design = "build/compact_eco/design.json"

# a metal-only change of the compact derivative: its routed database, changed on its spare cells
[vars]
variant = "compact_eco"

[files]
synth = "build/dpd/results/asap7/dpd/$variant/1_2_yosys.v"
odb = "build/dpd/results/asap7/dpd/$variant/6_final.odb"
gds = "build/dpd/results/asap7/dpd/$variant/6_final.gds"

# Only metal changes, as for a change of the base, and the derivative's pins and outline stay.
[frozen]
start = "build/dpd/results/asap7/dpd/compact/6_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "an ECO on spare cells may change metal from M1 to M7 only"

[[goal]]
figure = "period_ns"
max = 0.8

[[goal]]
figure = "sample_rate_gsps"
min = 2.5

[[goal]]
figure = "power_mw"
max = 70.05
