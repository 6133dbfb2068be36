# Port buffers after global placement
#
# Timing-driven global placement can take out the buffer that the flow put on a port, which
# leaves the port on logic. Each port that meets anything but a buffer gets one again, beside
# its pin and kept from timing repair. Clock ports belong to the tree, and an output held by a
# tie cell stays as it is.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUTPUT_BUFFER)]
set core [$block getCoreArea]

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK" } {
    continue
  }
  set name [$bterm getName]
  if { $name in {clk pclk} } {
    continue
  }

  set logic {}
  set tied 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match TIE* [[$inst getMaster] getName]] } {
      set tied 1
    }
    if { ![is_buffer $inst] } {
      lappend logic $iterm
    }
  }
  if { $tied || [llength $logic] == 0 } {
    continue
  }

  # The buffer takes every connection of the port's net except the port itself.
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[llength $added]"]
  set inner [odb::dbNet_create $block "port_buffer_[llength $added]_net"]
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }

  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend added $name
}
if { [llength $added] > 0 } {
  global_connect
}
puts "Ports: [llength $added] buffers put back ([join $added {, }])"

# The buffers that the flow put on the ports keep their cells too. Timing repair may otherwise
# size an output's buffer down to a hold cell, whose weak drive then asks for buffers on the
# nets outside: the lane links between the slices took 3,022 at the top with 235 slice outputs
# on HB1xp67 (runs/2026-12-23-hold.rst).
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK" } {
    continue
  }
  if { [$bterm getName] in {clk pclk} } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [is_buffer $inst] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "Ports: $kept port buffers kept from timing repair"

# Port buffers beside their pins
# Global placement draws each port buffer towards the logic that it serves, so that the wire
# between pin and buffer becomes part of the port: on the slice of release 1.2 the lane inputs
# that cross an interval SRAM had their buffers up to 60 um east of it, 12 to 18 fF at the
# pin, and edges of 90 to 145 ps at the next slice's input, which the top's repair then
# buffered in the channel (doc/bus_plan.rst, "Channel links"). With PORT_BUFFERS_AT_PINS = 1
# each input buffer of the lane edges goes back to its pin's height, just inside the core or
# just past a macro and its pin halo where one stands between the pin and the rows; detailed
# placement then legalizes it there. Output buffers stay where placement put them: beside the
# pin, 170 east lane outputs below the SRAM ran 10 to 15 ps faster and missed the lanes' hold
# budget, and an output's wire adds only to the load of its own buffer.
if { [info exists ::env(PORT_BUFFERS_AT_PINS)] && $::env(PORT_BUFFERS_AT_PINS) } {
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr { round($::env(MACRO_PIN_HALO) * $dbu) }]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macros [list [expr { [$box xMin] - $halo }] [$box yMin] [expr { [$box xMax] + $halo }] [$box yMax]]
    }
  }
  set die [$block getDieArea]
  set moved 0
  set longest 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK" } {
      continue
    }
    if { [$bterm getIoType] ne "INPUT" } {
      continue
    }
    set box [$bterm getBBox]
    # lane edges only: west and east
    if { [$box xMin] == [$die xMin] } {
      set inward 1
    } elseif { [$box xMax] == [$die xMax] } {
      set inward -1
    } else {
      continue
    }
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![is_buffer $inst] } {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      if { $inward > 0 } {
        set x [$core xMin]
      } else {
        set x [expr { [$core xMax] - $width }]
      }
      # step past every macro (with its halo) that the buffer would overlap at this height
      set again 1
      while { $again } {
        set again 0
        foreach macro $macros {
          lassign $macro mx0 my0 mx1 my1
          if { $y + $height / 2 > $my0 && $y - $height / 2 < $my1 && $x + $width > $mx0 && $x < $mx1 } {
            set x [expr { $inward > 0 ? $mx1 : $mx0 - $width }]
            set again 1
          }
        }
      }
      lassign [$inst getLocation] old_x old_y
      set distance [expr { abs($old_x - $x) + abs($old_y - ($y - $height / 2)) }]
      set longest [expr { max($longest, $distance) }]
      $inst setLocation $x [expr { $y - $height / 2 }]
      incr moved
    }
  }
  puts [format "Ports: %d lane input buffers moved beside their pins, the farthest by %.1f um" $moved \
    [expr { $longest / double($dbu) }]]
}
