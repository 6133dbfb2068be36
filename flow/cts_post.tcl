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

# Each SRAM is clocked from the leaf whose driver stands nearest to its clock pin, or from a net
# of the tree above that leaf, through a clock buffer of its own placed beside the clock pin.
# SRAM_CLOCK_TAP gives each SRAM the number of tree levels above its leaf, as pairs of an
# instance pattern and a count; 0 hangs the pin on the leaf itself. The walk up the tree stops
# at a clock gate, so an SRAM stays behind the gate of its registers. The plan gives the
# reasons (doc/plan.rst, "SRAM clocks").
proc sram_tap { name } {
  foreach { pattern levels } $::env(SRAM_CLOCK_TAP) {
    if { [string match $pattern $name] } {
      if { ![string is integer -strict $levels] || $levels < 0 } {
        utl::error FLW 954 "SRAM_CLOCK_TAP gives $name the tap $levels, not a count of levels."
      }
      return $levels
    }
  }
  utl::error FLW 951 "SRAM_CLOCK_TAP names no tap for $name."
}

# The net that feeds the buffer which drives a tree net, or NULL above a gate or the root
proc input_net_of_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      if { ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]] } {
        return NULL
      }
      set input [$driver findITerm A]
      if { $input ne "NULL" && [$input getNet] ne "NULL" } {
        return [$input getNet]
      }
    }
  }
  return NULL
}

set dbu [$block getDbUnitsPerMicron]
set sram_buffers 0
set sram_buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
if { $sram_buffer_master eq "NULL" } {
  utl::error FLW 952 "No cell $::env(SRAM_CLOCK_BUFFER) for the SRAM clock buffers."
}
# The leaves are those of the tree as built, before any SRAM buffer joins it.
set tree_leaves [dict create]
foreach { name net_name } $::sram_clock_pins {
  if { ![dict exists $tree_leaves $net_name] } {
    dict set tree_leaves $net_name [clock_leaves [$block findNet $net_name]]
  }
}
foreach { name net_name } $::sram_clock_pins {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set root [$block findNet $net_name]
  lassign [centre [$pin getBBox]] pin_x pin_y
  set best $root
  set best_distance -1
  foreach leaf [dict get $tree_leaves $net_name] {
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
  set levels [sram_tap $name]
  if { $levels == 0 } {
    $pin connect $best
    puts [format "Clock tree: %s on %s, %.1f um from its driver" $name [$best getName] \
      [expr { max($best_distance, 0) / double($dbu) }]]
  } else {
    set branch $best
    for { set level 0 } { $level < $levels } { incr level } {
      set above [input_net_of_driver $branch]
      if { $above eq "NULL" } {
        utl::error FLW 953 "The tree above [$best getName] ends after $level levels, short of the $levels that $name asks."
      }
      set branch $above
    }
    # The buffer stands beside the clock pin, just outside the SRAM's halo on the side that
    # the pins face, so that its short wire and not the tree's carries the pin's 25 fF;
    # legalization after the repair puts it on a row.
    set box [$inst getBBox]
    set halo [expr { round(($::env(MACRO_PIN_HALO) + 1.0) * $dbu) }]
    if { abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) } {
      set x [expr { [$box xMin] - $halo - [$sram_buffer_master getWidth] }]
    } else {
      set x [expr { [$box xMax] + $halo }]
    }
    set core [$block getCoreArea]
    set x [expr { max([$core xMin], min($x, [$core xMax] - [$sram_buffer_master getWidth])) }]
    set y [expr { max([$core yMin], min($pin_y, [$core yMax] - [$sram_buffer_master getHeight])) }]
    set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clkbuf_$sram_buffers"]
    incr sram_buffers
    set net [odb::dbNet_create $block "[$buffer getName]_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lassign [driver_centre $branch] bx by
    puts [format "Clock tree: %s on %s, %d levels above %s, through %s, %.1f um from that net's driver" \
      $name [$branch getName] $levels [$best getName] [$buffer getName] \
      [expr { (abs($bx - $x) + abs($by - $y)) / double($dbu) }]]
  }
}

# Hardened blocks' clock pins
# The tree balances a block by the insertion delay of its timing view, and lands its registers
# a little before the level's own. MACRO_CLOCK_BUFFERS gives, as pairs of an instance pattern
# and a count, the clock buffers that go in front of a block's clock pin, beside the pin, to
# move the block's registers onto the level's own (doc/integration.rst, "Clock tree").
if { [info exists ::env(MACRO_CLOCK_BUFFERS)] && $::env(MACRO_CLOCK_BUFFERS) ne "" } {
  set macro_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || [string match $::env(SRAM_MASTERS) [$master getName]] } {
      continue
    }
    set count 0
    foreach { pattern buffers } $::env(MACRO_CLOCK_BUFFERS) {
      if { [string match $pattern [$inst getName]] } {
        set count $buffers
        break
      }
    }
    if { $count == 0 } {
      continue
    }
    set pin [$inst findITerm clk]
    if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
      utl::error FLW 955 "The block [$inst getName] has no connected clock pin."
    }
    lassign [centre [$pin getBBox]] pin_x pin_y
    set box [$inst getBBox]
    set core [$block getCoreArea]
    for { set index 0 } { $index < $count } { incr index } {
      set net [$pin getNet]
      set buffer [odb::dbInst_create $block $sram_buffer_master "macro_clkbuf_$macro_buffers"]
      incr macro_buffers
      set out [odb::dbNet_create $block "[$buffer getName]_net"]
      $out setSigType CLOCK
      $pin disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $pin connect $out
      # beside the pin, outside the block, on the side where the pin lies
      if { abs($pin_y - [$box yMin]) <= abs($pin_y - [$box yMax]) } {
        set y [expr { [$box yMin] - [$sram_buffer_master getHeight] * (2 + $index) }]
      } else {
        set y [expr { [$box yMax] + [$sram_buffer_master getHeight] * (1 + $index) }]
      }
      set x [expr { max([$core xMin], min($pin_x, [$core xMax] - [$sram_buffer_master getWidth])) }]
      set y [expr { max([$core yMin], min($y, [$core yMax] - [$sram_buffer_master getHeight])) }]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    puts "Clock tree: [$inst getName] behind $count clock buffers"
  }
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
