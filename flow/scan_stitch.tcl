# Scan chains by location and the scan_en buffer tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 940 "The design has no port $name for its scan chain."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc net_of { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Follow a clock pin back through buffers, inverters and clock gates to its port.
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      return "undriven"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input eq "NULL" } {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return "undriven"
}

# Order flops along a U: up the west half of their area in rows, down the east half,
# so that a chain starts and ends at the south edge.
proc u_order { flops } {
  set row_height [expr { 10 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set placed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend placed [list $flop $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr { [llength $placed] / 2 }]
  set order {}
  foreach side { west east } part [list [lrange $placed 0 [expr { $half - 1 }]] [lrange $placed $half end]] {
    set rows [dict create]
    foreach item $part {
      dict lappend rows [expr { [lindex $item 2] / $row_height }] $item
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if { $side eq "east" } {
      set row_keys [lreverse $row_keys]
    }
    set eastward 1
    foreach key $row_keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if { !$eastward } {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 0]
      }
      set eastward [expr { !$eastward }]
    }
  }
  return $order
}

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL" } {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
dict for { domain flops } $domains {
  puts "Scan: [llength $flops] flops on clock $domain"
}

# Chains
# The main clock's flops are shared out by x in equal parts. Any other domain closes the
# first chain behind a lockup latch on the main clock, which holds its last bit through the
# high phase. Each scan flop's QN drives the next SI, and a scan flop stores the inverse of SI,
# so a bit leaves a chain of n flops inverted n times. scan_chains.txt lists each chain in
# order for the shift test.
set chain_ports $::env(SCAN_CHAIN_PORTS)
set chain_count [llength $chain_ports]
set main_domain ""
set main_flops {}
dict for { domain flops } $domains {
  if { [llength $flops] > [llength $main_flops] } {
    set main_domain $domain
    set main_flops $flops
  }
}
set other_flops {}
dict for { domain flops } $domains {
  if { $domain ne $main_domain } {
    lappend other_flops {*}$flops
  }
}
set total [expr { [llength $main_flops] + [llength $other_flops] }]
set first_share [expr { max(0, $total / $chain_count - [llength $other_flops]) }]

set by_x {}
foreach flop $main_flops {
  lappend by_x [list $flop [lindex [centre $flop] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set parts {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  if { $chain == 0 } {
    set size $first_share
  } else {
    set size [expr { ([llength $by_x] - $first_share) / ($chain_count - 1) }]
  }
  set end [expr { $chain == $chain_count - 1 ? [llength $by_x] : $start + $size }]
  set part {}
  foreach item [lrange $by_x $start [expr { $end - 1 }]] {
    lappend part [lindex $item 0]
  }
  lappend parts $part
  set start $end
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [lindex $chain_ports $chain]
  set order [u_order [lindex $parts $chain]]

  set previous [port_net "scan_in\[$port\]"]
  set length 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [net_of [$flop findITerm QN] "[$flop getName]_scan_q"]
    puts $chain_file "$port [$flop getName]"
    incr length
  }

  if { $chain == 0 && [llength $other_flops] > 0 } {
    set last [lindex $order end]
    set lockup [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] "scan_lockup_$port"]
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$lockup findITerm D] connect $previous
    set previous [odb::dbNet_create $block "scan_lockup_${port}_q"]
    [$lockup findITerm Q] connect $previous
    lassign [centre $last] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    incr lockups
    foreach flop [u_order $other_flops] {
      [$flop findITerm SI] connect $previous
      set previous [net_of [$flop findITerm QN] "[$flop getName]_scan_q"]
      puts $chain_file "$port [$flop getName]"
      incr length
    }
  }

  # The output port leaves its tie cell for the last flop's output, through a buffer of its
  # own beside the pin, because a port that switches must not be driven by logic directly.
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUTPUT_BUFFER)] "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $previous
  set output [odb::dbNet_create $block "scan_out_buffer_${port}_y"]
  [$buffer findITerm Y] connect $output
  $scan_out connect $output
  set core [$block getCoreArea]
  lassign [centre $scan_out] x y
  $buffer setLocation [expr { min(max($x, [$core xMin]), [$core xMax]) }] [expr { min(max($y, [$core yMin]), [$core yMax]) }]
  $buffer setPlacementStatus PLACED
  # Timing repair removes buffers that it finds useless, this one too unless kept.
  $buffer setDoNotTouch 1
  if { $tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "Scan: chain $port holds $length flops"
}
close $chain_file
# The chains as stitched, which the clock tree step orders again from each time it runs
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_placed.txt

# scan_en tree
# Sinks are taken in rows and grouped by count, and each group gets a buffer at its centre.
# Levels are added until the port drives few enough buffers.
proc buffer_level { sinks group_size master prefix } {
  set block [ord::get_db_block]
  set row_height [expr { 15 * [$block getDbUnitsPerMicron] }]
  set placed {}
  foreach sink $sinks {
    lassign [centre [$sink getInst]] x y
    set row [expr { $y / $row_height }]
    lappend placed [list $sink [expr { $row % 2 ? -$x : $x }] $row $x $y]
  }
  set placed [lsort -integer -index 2 [lsort -integer -index 1 $placed]]
  set inputs {}
  for { set first 0 } { $first < [llength $placed] } { incr first $group_size } {
    set group [lrange $placed $first [expr { $first + $group_size - 1 }]]
    set name "${prefix}_[llength $inputs]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_y"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set sink [lindex $item 0]
      $sink disconnect
      $sink connect $net
      incr sum_x [lindex $item 3]
      incr sum_y [lindex $item 4]
    }
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# Sinks of scan_en (scan flops, clock gates and the slices' scan_en pins), through the buffers
# that timing repair may have put on it already. Those buffers are removed, and the tree is
# built anew by location.
set scan_enable [port_net scan_en]
set frontier [list $scan_enable 0]
set sinks {}
set old_buffers {}
while { [llength $frontier] > 0 } {
  set frontier [lassign $frontier net inversions]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB|INV|CKINV)} $master_name] } {
      lappend old_buffers $inst
      lappend frontier [[$inst findITerm Y] getNet] [expr { $inversions + [string match *INV* $master_name] }]
    } elseif { [[$iterm getMTerm] getName] in {SE scan_en} && $inversions % 2 == 0 } {
      lappend sinks $iterm
    } else {
      utl::error FLW 941 "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] ($master_name), which is no scan enable."
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set scan_flops 0
dict for { domain flops } $domains {
  incr scan_flops [llength $flops]
}
if { [llength $sinks] < $scan_flops } {
  utl::error FLW 942 "scan_en reaches [llength $sinks] enable pins for $scan_flops scan flops."
}

set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set level 0
set buffers 0
while { [llength $sinks] > 16 } {
  set sinks [buffer_level $sinks 24 $buffer_master "scan_en_buffer_$level"]
  incr buffers [llength $sinks]
  incr level
}
foreach sink $sinks {
  if { [$sink getNet] eq "NULL" } {
    $sink connect $scan_enable
  }
}
# the new buffers take their supplies from the block's connection rules
global_connect
puts "Scan: scan_en drives $buffers buffers in $level levels"

source $::env(FLOW_DIR)/port_buffers.tcl
