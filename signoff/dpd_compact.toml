include = ["signoff/dpd_compact.limits.toml", "signoff/dpd.common.toml"]
design = "design.json"

# the compact derivative: 2.1's synthesis on an outline of its own
[vars]
variant = "compact"

[files]
synth = "build/dpd/results/asap7/dpd/$variant/1_2_yosys.v"
odb = "build/dpd/results/asap7/dpd/$variant/6_final.odb"
gds = "build/dpd/results/asap7/dpd/$variant/6_final.gds"

# The derivative keeps 1.0's ports and the edge and order of every pin on an outline of its own.
[frozen]
start = "signoff/interface_1_0.def"
keep = ["ports", "pin_order"]
reason = "the derivative keeps the ports of release 1.0 and each pin's edge and order along it"

# the grade of release 2.0, 1.25 GHz and two samples a cycle
[[goal]]
figure = "period_ns"
max = 0.8

[[goal]]
figure = "sample_rate_gsps"
min = 2.5

# the power of release 2.1
[[goal]]
figure = "power_mw"
max = 70.05
