# laypnr: its repair against switching neighbours at global route, by class of net
#
# laypnr's repair_design buffers, besides the limits of slew, load, fanout and length, the nets
# into or over blocks whose edges a switching neighbour could push out or flip
# (RSZ-9970, RSZ-9972). Its only switch, set_signoff_parts -noise_cures, takes all or none.
# This file splits the global-route stage's design repair in two rounds, so that the cure
# reaches only the classes of doc/bus_plan.rst, "Repair against switching neighbours":
#
#   1. -noise_cures 0: every net gets the repair of its limits, and no cure.
#   2. the stock setting (set_signoff_parts -reset: the cures that need no sign-off aim):
#      every net outside the kept classes is held with dont_touch for this round alone.
#
# After the second round -noise_cures is 0 again, for the timing repair and the later stages
# (the setting is kept in the database). The names of each round's new buffers go to
# $RESULTS_DIR/5_1_grt.limits.txt and 5_1_grt.cures.txt for the cure report.
#
# Kept classes (NOISE_CURE_CLASSES):
#   reset   nets into an asynchronous set or reset pin (RESETN, SETN) or a slice's rst_n
#   slices  nets whose global route runs over a hardened slice

proc noise_cure_instances { } {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc noise_cure_new { before } {
  set new {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![dict exists $before [$inst getName]] } {
      lappend new [$inst getName]
    }
  }
  return $new
}

proc noise_cure_write { file names } {
  set handle [open $file w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
}

# Nets of the kept classes
proc noise_cure_kept { classes } {
  set block [ord::get_db_block]
  set kept [dict create]
  set slices {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match u_slice* [$inst getName]] } {
      lappend slices [$inst getBBox]
    }
  }
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set class ""
    if { "reset" in $classes } {
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if { [$iterm getIoType] eq "INPUT" && ($pin in {RESETN SETN}
             || ([string match u_slice* [$inst getName]] && $pin eq "rst_n")) } {
          set class reset
          break
        }
      }
    }
    if { $class eq "" && "slices" in $classes } {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        foreach slice $slices {
          if { [$box xMin] >= [$slice xMin] && [$box xMax] <= [$slice xMax]
               && [$box yMin] >= [$slice yMin] && [$box yMax] <= [$slice yMax] } {
            set class slices
            break
          }
        }
        if { $class ne "" } {
          break
        }
      }
    }
    if { $class ne "" } {
      dict set kept $net $class
    }
  }
  return $kept
}

if { [info commands ::stock_repair_design_helper] eq "" } {
  rename ::repair_design_helper ::stock_repair_design_helper
}

proc ::repair_design_helper { } {
  set classes $::env(NOISE_CURE_CLASSES)
  set results $::env(RESULTS_DIR)

  # round 1: limits only
  set_signoff_parts -noise_cures 0
  set before [noise_cure_instances]
  ::stock_repair_design_helper
  noise_cure_write $results/5_1_grt.limits.txt [noise_cure_new $before]

  # round 2: the cure, on the kept classes alone
  set kept [noise_cure_kept $classes]
  set held {}
  set free [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "SIGNAL" && ![dict exists $kept $net] && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  # cells on no kept net are held too, so that the cure sizes no driver outside the classes
  dict for { net class } $kept {
    foreach iterm [$net getITerms] {
      dict set free [$iterm getInst] 1
    }
  }
  set held_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![dict exists $free $inst] && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock] } {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set tally [dict create]
  dict for { net class } $kept {
    dict incr tally $class
  }
  puts "Noise cures: kept for [dict size $kept] nets ([join [lmap {c n} $tally { format {%s %d} $c $n }] {, }]),\
    [llength $held] nets and [llength $held_cells] cells held"
  set_signoff_parts -reset
  set before [noise_cure_instances]
  ::stock_repair_design_helper
  set cures [noise_cure_new $before]
  noise_cure_write $results/5_1_grt.cures.txt $cures
  foreach net $held {
    $net setDoNotTouch 0
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  set_signoff_parts -noise_cures 0
  puts "Noise cures: [llength $cures] buffers in the kept classes; the cure is off from here on"
}
