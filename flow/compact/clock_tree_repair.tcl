# clock pin buffer
# On the smaller core the tree builder's own delay buffers stand 35 um and more from the clk pin, so the pin would
# drive 17 fF of wire, and the chip's driver would set part of the mean arrival. One BUFx16f beside the pin drives
# every load of clk, as the pin-side root buffer of the base does.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_loads [$clock_net getITerms]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_pin_clk]
$buffer setLocation [expr {[$pin xMin] - 2000}] [expr {[$pin yMin] + 2000}]
$buffer setPlacementStatus PLACED
set net [odb::dbNet_create $block clknet_pin_clk]
$net setSigType CLOCK
foreach iterm $pin_loads {
  $iterm disconnect
  $iterm connect $net
}
[$buffer findITerm A] connect $clock_net
[$buffer findITerm Y] connect $net
if {[llength [$clock_net getITerms]] != 1} {
  utl::error FLW 813 "the clk pin drives [llength [$clock_net getITerms]] loads, not its buffer alone"
}
utl::report "Pin buffer [$buffer getName] ahead of [llength $pin_loads] loads of clk"

source $::env(BASE_POST_CTS_TCL)
