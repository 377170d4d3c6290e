include = ["signoff/dpd.limits.toml", "signoff/dpd.common.toml"]
name = "dpd"

# The ECO synthesizes its own copy of rtl/ with the patches of eco/, which is the design judged here. The record is
# the block's.
design = "build/eco/design.json"

# a metal-only change: the routed database of the base variant, changed on its spare cells
[vars]
variant = "eco"

[files]
synth = "build/dpd/results/asap7/dpd/$variant/1_2_yosys.v"
odb = "build/dpd/results/asap7/dpd/$variant/6_final.odb"
gds = "build/dpd/results/asap7/dpd/$variant/6_final.gds"

# Only metal changes. The spare flops hang on the clock tree from the start, so a used one changes no sink, and no
# signal reaches M8 or the vias above M7. The base keeps the outline and pins of 1.0, so holding them to the base
# holds them to 1.0 as well.
[frozen]
start = "build/dpd/results/asap7/dpd/base/6_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "an ECO on spare cells may change metal from M1 to M7 only"
