# Scan chains in clock-leaf order
#
# The chains were stitched by location before the tree existed, so a link often joins two
# flops on different leaves, and each such link needs a hold buffer at the fast corner. With
# the tree built, each chain keeps its flops but visits them leaf by leaf, so that most links
# join flops of one leaf, and within a leaf from the flop farthest from the leaf's buffer toward
# it. Flops behind a lockup latch keep their order.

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

# Centre of the cell that drives a net
proc driver_centre_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [flop_centre [$iterm getInst]]
    }
  }
  return {}
}

# Walk from a point, leaf by leaf. Within a leaf the walk starts at the flop farthest from the
# leaf's buffer and goes each time to the nearest flop that stands no farther from the buffer
# than the last one, so that each link runs from a flop clocked later to one clocked earlier,
# which gives the link hold slack instead of taking it. The next leaf is the one whose farthest
# flop stands nearest to the last flop visited.
proc leaf_walk { members dx dy } {
  set keyed {}
  foreach item $members {
    lappend keyed [list {*}$item [expr { abs([lindex $item 1] - $dx) + abs([lindex $item 2] - $dy) }]]
  }
  set keyed [lsort -integer -decreasing -index 3 $keyed]
  set walk [list [lindex $keyed 0]]
  set left [lrange $keyed 1 end]
  while { [llength $left] > 0 } {
    lassign [lindex $walk end] last x y reach
    set best -1
    set best_distance -1
    for { set index 0 } { $index < [llength $left] } { incr index } {
      set item [lindex $left $index]
      if { [lindex $item 3] > $reach } {
        continue
      }
      set distance [expr { abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    # none left nearer the buffer: the farthest of the rest, which heads the sorted list
    if { $best < 0 } {
      set best 0
    }
    lappend walk [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  return [lmap item $walk { lrange $item 0 2 }]
}

proc leaf_order { flops start } {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $flop {*}[flop_centre $flop]]
  }
  set walks [dict create]
  dict for { leaf members } $leaves {
    set centre [driver_centre_of [[ord::get_db_block] findNet $leaf]]
    if { $centre eq "" } {
      set centre [lrange [lindex $members 0] 1 2]
    }
    dict set walks $leaf [leaf_walk $members {*}$centre]
  }
  lassign $start x y
  set order {}
  while { [dict size $walks] > 0 } {
    set best_leaf ""
    set best_distance -1
    dict for { leaf walk } $walks {
      set item [lindex $walk 0]
      set distance [expr { abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best_leaf $leaf
        set best_distance $distance
      }
    }
    foreach item [dict get $walks $best_leaf] {
      lappend order [lindex $item 0]
      set x [lindex $item 1]
      set y [lindex $item 2]
    }
    dict unset walks $best_leaf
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

# Chains as stitched after placement; the ordered chains go to scan_chains.txt, so that the
# step starts from the same chains each time it runs.
set chain_path $::env(RESULTS_DIR)/scan_chains.txt
set placed_path $::env(RESULTS_DIR)/scan_chains_placed.txt
if { ![file exists $placed_path] } {
  utl::error FLW 960 "No scan chain list at $placed_path."
}
set chains [dict create]
set channel [open $placed_path]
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

# The cell that drives a scan input, through the buffers and inverters on the link
proc link_source { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] } {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

set link_buffers {}
dict for { port flops } $chains {
  # the flops ahead of the lockup latch, if any
  set lockup [$block findInst "scan_lockup_$port"]
  set main $flops
  set rest {}
  if { $lockup ne "NULL" } {
    # The first flop behind the latch, also where placement's repair has buffered the link
    for { set index 0 } { $index < [llength $flops] } { incr index } {
      if { [link_source [[lindex $flops $index] findITerm SI]] eq $lockup } {
        set main [lrange $flops 0 [expr { $index - 1 }]]
        set rest [lrange $flops $index end]
        break
      }
    }
    if { [llength $rest] == 0 } {
      utl::error FLW 962 "Scan chain $port has a lockup latch but no flop behind it."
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
