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

# macro clock taps
# On the smaller core the table macros' write ports keep over 50 ps of setup, the upper ones over 125 ps, and their
# read data over 180 ps of hold, while their inputs took the most hold buffers. Each macro's clock buffer, which the
# base's repair hangs beside the nearest register leaf, is driven from the leaf's parent net instead, one stage
# earlier, before the first timing repair.
rename repair_timing_helper base_repair_timing_helper
proc repair_timing_helper {args} {
  if {![info exists ::macro_taps_raised]} {
    set ::macro_taps_raised 1
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if {![string match clkbuf_macro_* [$inst getName]]} {
        continue
      }
      set input [$inst findITerm A]
      set parent ""
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set parent [$iterm getInst]
        }
      }
      if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
        utl::error FLW 814 "the clock net of [$inst getName] has no buffer to tap ahead of"
      }
      set upper [[$parent findITerm A] getNet]
      $input disconnect
      $input connect $upper
      utl::report "[$inst getName] driven from [$upper getName], ahead of [$parent getName]"
    }
    estimate_parasitics -placement
  }
  base_repair_timing_helper {*}$args
}

source $::env(BASE_POST_CTS_TCL)
