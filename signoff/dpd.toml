include = ["signoff/dpd.limits.toml", "signoff/dpd.common.toml"]
design = "design.json"

# the flow variant whose results are judged
[vars]
variant = "base"

[files]
synth = "build/dpd/results/asap7/dpd/$variant/1_2_yosys.v"
odb = "build/dpd/results/asap7/dpd/$variant/6_final.odb"
gds = "build/dpd/results/asap7/dpd/$variant/6_final.gds"

# The chip's integration holds the outline and the pins of release 1.0.
[frozen]
start = "signoff/interface_1_0.def"
keep = ["pins", "pin_order", "outline"]
reason = "the outline and pins of release 1.0 stay as the chip's integration holds them"

# the grade of release 2.0, 1.25 GHz and two samples a cycle
[[goal]]
figure = "period_ns"
max = 0.8

[[goal]]
figure = "sample_rate_gsps"
min = 2.5

# the power of release 2.1: release 2.0's 73.45 mW less the expected savings of its levers, 2.7 mW in the clock
# tree, 0.6 mW in the scan paths and 0.1 mW in sizing recovery (Power breakdown of release 2.0)
[[goal]]
figure = "power_mw"
max = 70.05
