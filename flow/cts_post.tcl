# After the clock tree: SRAM clock pins on the register tree, scan chains in leaf order, then
# timing repair against the constraints as they read with the tree built

set block [ord::get_db_block]

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Leaf nets of a clock net: those below it, through the tree's buffers and inverters, that
# reach a register's clock pin.
proc clock_leaves { root } {
  set leaves {}
  set frontier [list $root]
  while { [llength $frontier] > 0 } {
    set frontier [lassign $frontier net]
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isSequential] } {
        incr registers
      } elseif { [regexp {^(BUF|CKBUF|INV|CKINV|HB)} [$master getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend frontier [$output getNet]
          }
        }
      }
    }
    if { $registers > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_centre { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [centre [[$iterm getInst] getBBox]]
    }
  }
  return {}
}

# Each SRAM joins the leaf whose driver stands nearest to its clock pin.
foreach { name net_name } $::sram_clock_pins {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set root [$block findNet $net_name]
  lassign [centre [$pin getBBox]] pin_x pin_y
  set best $root
  set best_distance -1
  foreach leaf [clock_leaves $root] {
    set place [driver_centre $leaf]
    if { $place eq "" } {
      continue
    }
    lassign $place x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "Clock tree: %s on %s, %.1f um from its driver" $name [$best getName] \
    [expr { max($best_distance, 0) / double([$block getDbUnitsPerMicron]) }]]
}

source $::env(FLOW_DIR)/scan_order.tcl

# Constraints with the tree built
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
