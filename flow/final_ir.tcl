source $::env(SCRIPTS_DIR)/util.tcl

# A floorplan trial is judged on the global route, with the parasitics that the routing estimates.
if {[env_var_exists_and_non_empty IR_STAGE] && $::env(IR_STAGE) eq "grt"} {
  set database 5_1_grt
  set stage 5
} else {
  set database 6_final
  set stage 6
}
if {[env_var_exists_and_non_empty IR_ACTIVITY]} {
  set stem ${stage}_ir_workload
} else {
  set stem ${stage}_ir_flow
}
set report_file $::env(REPORTS_DIR)/$stem.rpt
file delete -force $report_file

# inputs
set inputs [list $::env(RESULTS_DIR)/$database.odb $::env(RESULTS_DIR)/$database.sdc]
if {$stage == 6} {
  lappend inputs $::env(RESULTS_DIR)/6_final.spef
}
if {[env_var_exists_and_non_empty IR_ACTIVITY]} {
  lappend inputs $::env(IR_ACTIVITY)
}
foreach input $inputs {
  if {![file readable $input]} {
    utl::error FLW 600 "$input is missing"
  }
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$database.odb
read_sdc $::env(RESULTS_DIR)/$database.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {$stage == 6} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -global_routing
}

# M8 and M9
# The platform gives them no resistance. Sign-off takes 0.4 ohm a square on both, above the extraction rules' 0.34
# and 0.36, so its value is used here (kilohms per um at the 40 nm minimum width).
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

set block [ord::get_db_block]
set corner slow
set scene [sta::find_scene $corner]

# workload activity
# IR_ACTIVITY names the pin activity that sign-off derives from the workload on the final netlist. Its entries are
# read as data, one density (per second) and duty a pin, and are applied after the analysis at the flow's power.
if {[env_var_exists_and_non_empty IR_ACTIVITY]} {
  set file [open $::env(IR_ACTIVITY)]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {![string match {set "::so::activity(*} $line]} {
      continue
    }
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
        || ![string is double -strict $density] || ![string is double -strict $duty]} {
      close $file
      utl::error FLW 607 "$::env(IR_ACTIVITY) line $number: cannot read \"$line\""
    }
    set activity([regsub -all {\\(.)} $name {\1}]) [list $density $duty]
  }
  close $file

  set pins 0
  set workload {}
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
      lappend workload sta::set_power_pin_activity $pin $activity($name)
    }
  }
  set annotated [expr {[llength $workload] / 3}]
  foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists activity($name)]} {
      lappend workload sta::set_power_input_port_activity $port $activity($name)
    }
  }

  # An activity file from another netlist matches few pins and would pass for a low-power design.
  utl::report "workload activity on $annotated of $pins pins"
  if {$annotated < 0.95 * $pins} {
    utl::error FLW 601 "$::env(IR_ACTIVITY) gives the activity of only $annotated of $pins pins"
  }
}

# macro power
# The fakeregfile Liberty holds only clock-pin power (about 6 mW a macro). PSM adds the current of
# set_pdnsim_inst_power to that of the Liberty, as sign-off adds its macro estimates.
set estimates 0.0
foreach {master watts} {fakeregfile_128x64 2.0e-3 fakeregfile_32x46 0.8e-3} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner $corner
      set estimates [expr {$estimates + $watts}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 602 "no instance of $master to take its power estimate"
  }
}

# feeds
# Each net is fed over its pin shapes on the highest layer of its pins (M9), as sign-off feeds it. PSM reads
# sources as squares, so each pin shape is tiled with squares as wide as the shape.
proc write_sources {net volts path} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set boxes {}
  set level 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set box_level [[$box getTechLayer] getRoutingLevel]
        if {$box_level > $level} {
          set level $box_level
          set boxes {}
        }
        if {$box_level == $level} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {$boxes eq {}} {
    utl::error FLW 603 "$net has no pin to feed it"
  }

  set file [open $path w]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    set count [expr {int(ceil(double($length) / $width))}]
    set step [expr {double($length) / $count}]
    for {set i 0} {$i < $count} {incr i} {
      if {$x1 - $x0 < $y1 - $y0} {
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {$y0 + ($i + 0.5) * $step}]
      } else {
        set x [expr {$x0 + ($i + 0.5) * $step}]
        set y [expr {($y0 + $y1) / 2.0}]
      }
      puts $file [format "%.4f,%.4f,%.4f,%s" [expr {$x / $units}] [expr {$y / $units}] \
        [expr {double($width) / $units}] $volts]
    }
  }
  close $file
  set layer [[ord::get_db_tech] findRoutingLayer $level]
  utl::report "$net fed over [llength $boxes] pin shapes on [$layer getName]"
}

set supplies [concat $::env(PWR_NETS_VOLTAGES) $::env(GND_NETS_VOLTAGES)]
set supply [lindex $::env(PWR_NETS_VOLTAGES) 1]
foreach {net volts} $supplies {
  set_pdnsim_net_voltage -net $net -voltage $volts -corner $corner
  write_sources $net $volts $::env(OBJECTS_DIR)/${stem}_$net.vsrc
}

# One analysis of every net at the power that the timer gives now. The worst supply pin comes from the voltage
# file, which must list every pin in the expected form.
proc analyze {label} {
  global stem corner scene supplies supply estimates
  set models [lindex [sta::design_power $scene] 3]
  set power [expr {$models + $estimates}]
  set lines [list [format "%s power at %s, %.2f V: %.2f mW (%.2f mW from Liberty, %.2f mW of macro estimates)" \
    $label $corner $supply [expr {$power * 1e3}] [expr {$models * 1e3}] [expr {$estimates * 1e3}]]]

  foreach {net volts} $supplies {
    set voltages $::env(REPORTS_DIR)/${stem}_${label}_$net.csv
    file delete -force $voltages
    analyze_power_grid -net $net -corner $corner -vsrc $::env(OBJECTS_DIR)/${stem}_$net.vsrc \
      -voltage_file $voltages

    set file [open $voltages]
    set header [gets $file]
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
      utl::error FLW 604 "$voltages: unexpected header \"$header\""
    }
    set pins 0
    set drop -1.0
    while {[gets $file line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        utl::error FLW 605 "$voltages: cannot read \"$line\""
      }
      lassign $fields inst term layer x y voltage
      set pin_drop [expr {$volts > 0 ? $volts - $voltage : $voltage}]
      if {$pin_drop > $drop} {
        set drop $pin_drop
        set worst "$inst/$term ($x, $y)"
      }
      incr pins
    }
    close $file
    if {$pins == 0} {
      utl::error FLW 606 "$voltages lists no supply pin"
    }

    set percent [expr {100.0 * $drop / $supply}]
    lappend lines [format "%s %s: %.1f mV, %.2f%% of %.2f V, %s the specification's 3%%, worst of %d pins at %s" $label $net \
      [expr {$drop * 1e3}] $percent $supply [expr {$percent <= 3.0 ? "within" : "over"}] $pins $worst]
  }
  foreach line $lines {
    utl::report $line
  }
  return $lines
}

set lines [analyze flow]

if {[env_var_exists_and_non_empty IR_ACTIVITY]} {
  foreach {setter object values} $workload {
    $setter $object {*}$values
  }
  lappend lines "workload activity on $annotated of $pins pins"
  lappend lines {*}[analyze workload]
}

set file [open $report_file w]
puts $file [join $lines "\n"]
close $file
