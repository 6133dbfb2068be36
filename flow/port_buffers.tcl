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
