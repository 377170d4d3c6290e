set block [ord::get_db_block]

# the clock port behind a register, through buffers only
proc ungated_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# register leaves of each clock, not behind a clock gate
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set source [ungated_source $net]
  if {$source ne ""} {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    dict lappend leaves $source [list $x $y $net]
  }
}

# leaf buffers beside their flops
# The tree builder puts a leaf buffer where its branch of the tree divides the sinks' box. Behind a clock gate
# whose flops lie apart, that point can be 40 um and more from the flops the leaf drives, and the edges at the flops
# then pass the slew limit. A leaf buffer farther than this from the middle of its sinks moves there, with the
# dummy loads that hang on its net, and is legalized below.
set leaf_reach 20.0
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  set sinks {}
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkload* [$inst getName]]} {
      lappend loads $inst
    } elseif {[regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] == 0 || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {round($sum_x / [llength $sinks])}]
  set centre_y [expr {round($sum_y / [llength $sinks])}]
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}]
  if {$distance <= $leaf_reach} {
    continue
  }
  set shift_x [expr {$centre_x - $driver_x}]
  set shift_y [expr {$centre_y - $driver_y}]
  foreach inst [concat [list $driver] $loads] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  }
  utl::report [format "Leaf %s moved %.1f um to the middle of its %d sinks, with %d dummy loads" \
    [$driver getName] $distance [llength $sinks] [llength $loads]]
  incr moved
}
utl::report "Leaf buffers moved to their sinks: $moved"

# macro clock pins onto the register tree
# Each macro gets a leaf buffer of its own, driven from the parent of the nearest register leaf, because its two
# clock pins load a net as much as 80 flops do and would slow the edges of a shared leaf beyond the slew limit.
set macro_pins [dict create]
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name port
  dict lappend macro_pins $inst_name [list $pin_name $port]
}
set index 0
dict for {inst_name pins} $macro_pins {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name port
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
  set best ""
  foreach leaf [dict get $leaves $port] {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq ""} {
    utl::error FLW 811 "[$best getName], the clock leaf nearest $inst_name, has no buffer"
  }

  set master [$leaf_buffer getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  utl::report "$inst_name clock pins on [$buffer getName], beside [$leaf_buffer getName]"
  incr index
}

# root delay
# The sink clusters leave the tree one level shorter than the tree of release 2.0, whose mean arrival the chip
# balances against. Two buffers in series between the clock pin and the tree's roots put the delay back: the first
# beside the pin, which drives the wire to the second beside the register tree's root. With one at the root the flow's
# estimate was 15.8 ps early at SS. With two BUFx12 the routed build read 16.1 ps late at SS in the views' clock
# report, and BUFx16f in both places read 9.1 ps less on that database.
# The compact derivative's smaller tree comes out of the tree builder with its own delay buffers ahead of the
# register root, and takes none of these (ROOT_DELAY_BUFFERS = 0).
if {![info exists ::env(ROOT_DELAY_BUFFERS)] || $::env(ROOT_DELAY_BUFFERS) != 0} {
  set clock_net [$block findNet clk]
  set root [$block findInst clkbuf_regs_0_clk]
  if {$root eq "NULL" || [[$root findITerm A] getNet] ne $clock_net} {
    utl::error FLW 812 "the tree of clk has no register root clkbuf_regs_0_clk on the port's net"
  }
  lassign [$root getLocation] root_x root_y
  set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set places [list $root_x $root_y [expr {[$pin xMin] - 2000}] [expr {[$pin yMin] + 2000}]]
  foreach index {0 1} {
    set root_loads [$clock_net getITerms]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_root_delay_$index]
    $buffer setLocation [lindex $places [expr {2 * $index}]] [lindex $places [expr {2 * $index + 1}]]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_root_delay_$index]
    $net setSigType CLOCK
    foreach iterm $root_loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    utl::report "Root delay buffer [$buffer getName] ahead of [llength $root_loads] loads of clk"
  }
}
detailed_placement

# constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair at both corners
repair_timing_helper
detailed_placement

# mean arrival of clk, the flow's estimate
foreach corner $::env(CORNERS) {
  utl::report [format "Mean arrival of clk at %s: %.2f ps" $corner [mean_clock_arrival clk $corner]]
}

# power recovery
# Cells on paths with slack to spare are downsized. The cone of the one-cycle adaptation update is kept out: recovery
# took it from SLVT to LVT and smaller sizes, and its slack at SS from +172.6 ps in release 2.0 to +72.2 ps, below the
# +100 ps that the update keeps.
set update_cone [get_fanin -to [get_pins {u_adaptation_engine.table_rdata*/D}] -only_cells]
utl::report "Cells of the adaptation update kept out of the recovery: [llength $update_cone]"
set_dont_touch $update_cone
repair_timing -recover_power 100 -verbose
unset_dont_touch $update_cone
detailed_placement

# The recovery also slows the register port's crossings into the result register, which ended at +15.6 ps at SS in
# the development build against +26.1 ps in release 2.0. Setup is repaired again to a margin that routing keeps.
repair_timing -setup -setup_margin 20 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
