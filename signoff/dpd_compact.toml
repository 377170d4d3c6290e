include = ["signoff/dpd_compact.limits.toml", "signoff/dpd.common.toml"]
design = "design.json"

# the compact derivative: 2.1's synthesis on an outline of its own
[vars]
variant = "compact"

[files]
synth = "build/dpd/results/asap7/dpd/$variant/1_2_yosys.v"
odb = "build/dpd/results/asap7/dpd/$variant/6_final.odb"
gds = "build/dpd/results/asap7/dpd/$variant/6_final.gds"

# The derivative's pins, their order and its outline are held to its own interface, written from its development
# build after that build's frozen check had held its ports and each pin's edge and order to release 1.0's.
[frozen]
start = "signoff/interface_compact.def"
keep = ["pins", "pin_order", "outline"]
reason = "the chips that take the derivative's abstract hold its outline and pins"

# the grade of release 2.0, 1.25 GHz and two samples a cycle
[[goal]]
figure = "period_ns"
max = 0.8

[[goal]]
figure = "sample_rate_gsps"
min = 2.5

# the derivative's own setup margin at SS (Release 3.0: the compact derivative, Timing)
[[goal]]
figure = "setup_slack_ns"
min = 0.015

# the power of release 2.1
[[goal]]
figure = "power_mw"
max = 70.05
