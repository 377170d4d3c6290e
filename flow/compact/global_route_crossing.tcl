# register port crossing, repaired at global route to the margin that the tree step gave it
# The crossings between reg_clk and clk are bounded to one compute period. The tree step repairs setup to a margin of
# 20 ps on placement wires, and the stage's own repair here only to 0 ps. On the derivative the register read path,
# from the held address through the address decode beside the control registers to the table select of the result
# register's final multiplexer beside the lower table macros, crosses about 85 um of the core through two BUFx2 that
# drive 38 and 17 loads. Global-route wires read it 30 ps slower than placement wires did, and the layout of commit
# a26c27d signed off at +9.5 ps at SS, under the derivative's own setup margin of +15 ps. Here the crossing's bound is
# lowered by that 20 ps for one repair, in this session alone, and set back to one compute period after it, so that
# the flow's constraints and sign-off's are unchanged. Only endpoints under the lowered bound are repaired, and no
# other endpoint is below 0 ps after the stage's own repair.
source $::env(BASE_POST_GLOBAL_ROUTE_TCL)

set crossing_margin 20
set compute_period [get_property [get_clocks clk] period]
set crossing_bound [expr {$compute_period - $crossing_margin}]
foreach {from to} {reg_clk clk clk reg_clk} {
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks $from] -to [get_clocks $to]
}
utl::report "Register port crossing bounded to $crossing_bound ps for its repair"
report_worst_slack -max
repair_timing -setup -setup_margin 0 -verbose
foreach {from to} {reg_clk clk clk reg_clk} {
  set_max_delay -ignore_clock_latency $compute_period -from [get_clocks $from] -to [get_clocks $to]
}

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# The crossing's bound is back at one compute period: its worst path reads the full bound, and every path between
# the clocks keeps the margin.
set worst [lindex [find_timing_paths -from [get_clocks reg_clk] -to [get_clocks clk] -path_delay max -group_path_count 1] 0]
report_checks -from [get_clocks reg_clk] -to [get_clocks clk] -path_delay max -format end
report_worst_slack -max
