# Scan chains in clock-leaf order
#
# The chains were stitched by location before the tree existed, so a link often joins two
# flops on different leaves, and each such link needs a hold buffer at the fast corner. With
# the tree built, each chain keeps its flops but visits them leaf by leaf, nearest first,
# so that most links join flops of one leaf. Flops behind a lockup latch keep their order.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc flop_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc output_net { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Greedy walk from a point: the nearest flop of the nearest leaf, then through that leaf's
# flops by nearest neighbour, then on to the next leaf.
proc leaf_order { flops start } {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $flop {*}[flop_centre $flop]]
  }
  lassign $start x y
  set order {}
  while { [dict size $leaves] > 0 } {
    set best_leaf ""
    set best_distance -1
    dict for { leaf members } $leaves {
      foreach item $members {
        set distance [expr { abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best_leaf $leaf
          set best_distance $distance
        }
      }
    }
    set members [dict get $leaves $best_leaf]
    dict unset leaves $best_leaf
    while { [llength $members] > 0 } {
      set best 0
      set best_distance -1
      for { set index 0 } { $index < [llength $members] } { incr index } {
        set item [lindex $members $index]
        set distance [expr { abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
      }
      set item [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order [lindex $item 0]
      set x [lindex $item 1]
      set y [lindex $item 2]
    }
  }
  return $order
}

# Length of the links of a chain, in um
proc chain_length { flops } {
  set total 0
  set previous ""
  foreach flop $flops {
    if { $previous ne "" } {
      lassign [flop_centre $previous] x0 y0
      lassign [flop_centre $flop] x1 y1
      incr total [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    }
    set previous $flop
  }
  return [expr { $total / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc leaf_changes { flops } {
  set changes 0
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if { $previous ne "" && $leaf ne $previous } {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Chains as stitched
set chain_path $::env(RESULTS_DIR)/scan_chains.txt
if { ![file exists $chain_path] } {
  utl::error FLW 960 "No scan chain list at $chain_path."
}
file copy -force $chain_path $::env(RESULTS_DIR)/scan_chains_placed.txt
set chains [dict create]
set channel [open $chain_path]
foreach line [split [read $channel] "\n"] {
  if { [llength $line] == 2 } {
    set inst [$block findInst [lindex $line 1]]
    if { $inst eq "NULL" } {
      utl::error FLW 961 "Scan chain [lindex $line 0] names [lindex $line 1], which the design lacks."
    }
    dict lappend chains [lindex $line 0] $inst
  }
}
close $channel

# Buffers between a flop and the scan input it drives, on the links as stitched
proc link_buffers_of { iterm } {
  set found {}
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] } {
      break
    }
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

set link_buffers {}
dict for { port flops } $chains {
  # the flops ahead of the lockup latch, if any
  set lockup [$block findInst "scan_lockup_$port"]
  set main $flops
  set rest {}
  if { $lockup ne "NULL" } {
    set lockup_net [[$lockup findITerm Q] getNet]
    for { set index 0 } { $index < [llength $flops] } { incr index } {
      if { [[[lindex $flops $index] findITerm SI] getNet] eq $lockup_net } {
        set main [lrange $flops 0 [expr { $index - 1 }]]
        set rest [lrange $flops $index end]
        break
      }
    }
    set tail [$lockup findITerm D]
  } else {
    set tail [[$block findInst "scan_out_buffer_$port"] findITerm A]
  }

  foreach flop [lrange $main 1 end] {
    lappend link_buffers {*}[link_buffers_of [$flop findITerm SI]]
  }
  lappend link_buffers {*}[link_buffers_of $tail]

  set head_net [[[lindex $main 0] findITerm SI] getNet]
  set head_driver [flop_centre [lindex $main 0]]
  foreach iterm [$head_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set head_driver [flop_centre [$iterm getInst]]
    }
  }
  set before_length [chain_length $main]
  set before_changes [leaf_changes $main]
  set order [leaf_order $main $head_driver]

  set previous $head_net
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net [$flop findITerm QN] "[$flop getName]_scan_q"]
  }
  # The scan_out buffer is kept from timing repair, so it is released for the reconnection.
  set tail_inst [$tail getInst]
  set kept [$tail_inst isDoNotTouch]
  $tail_inst setDoNotTouch 0
  $tail disconnect
  $tail connect $previous
  $tail_inst setDoNotTouch $kept

  dict set chains $port [concat $order $rest]
  puts [format "Scan: chain %s, %d flops, leaf changes %d to %d, links %.0f to %.0f um" $port \
    [llength $order] $before_changes [leaf_changes $order] $before_length [chain_length $order]]
}

# Buffers that the placement's repair put on old links now drive nothing.
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst $link_buffers {
    if { [$inst isDoNotTouch] } {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    set loads 0
    if { $net ne "NULL" } {
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
    }
    if { $loads == 0 } {
      set link_buffers [lsearch -all -inline -not -exact $link_buffers $inst]
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
      break
    }
  }
}
puts "Scan: $removed buffers left without loads removed"

set channel [open $chain_path w]
dict for { port flops } $chains {
  foreach flop $flops {
    puts $channel "$port [$flop getName]"
  }
}
close $channel
