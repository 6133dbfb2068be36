# Targets that sign-off does not measure, from both levels' DEF and the flat timing figures

set failures 0

proc result { ok item text } {
  if { $ok } {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

proc note { item text } {
  puts "INFO $item: $text"
}

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL input: $name is not set"
    exit 1
  }
  return $::env($name)
}

# Limits
# The channel, SLVT, utilization and aspect targets are the specification's. The slice's
# utilization is held to its target itself. The strip's aspect is 3:1 within 2.95 to 3.05. The skew limits are the ones that the slice's port budgets were
# derived with (constraints/fct_slice.sdc), and the port registers keep within 5% of the
# period of the mean, as at each level.
set stage [need CHECK_STAGE]
set period_ps 888.0
set channel_limit_um 12.0
set slvt_limit_pct 32.0
set utilization_target_pct [need UTILIZATION_TARGET]
set aspect_low 2.95
set aspect_high 3.05
set slice_skew_limit_ps 40.0
set port_spread_limit_ps [expr { 0.05 * $period_ps }]

proc um { value } {
  return [expr { $value / 1000.0 }]
}

proc physical { master } {
  return [expr { [$master getType] eq "CORE_WELLTAP" || [$master isFiller] || [$master isEndCap]
                 || [string match DECAP* [$master getName]] }]
}

# Each level goes into a database of its own, with the slice as a LEF block at the top.
proc load_level { def } {
  set db [odb::dbDatabase_create]
  foreach lef [concat [need CHECK_LEFS] [need SLICE_LEF]] {
    if { ![file exists $lef] } {
      puts "FAIL input: no LEF at $lef"
      exit 1
    }
    odb::read_lef $db $lef
  }
  if { ![file exists $def] } {
    puts "FAIL input: no DEF at $def"
    exit 1
  }
  set chip [odb::read_def [$db getTech] $def]
  if { $chip eq "NULL" || $chip eq "" } {
    puts "FAIL input: $def does not read"
    exit 1
  }
  set block [$chip getBlock]
  if { [$block getDbUnitsPerMicron] != 1000 } {
    puts "FAIL input: $def is not in nanometres"
    exit 1
  }
  return $block
}

# SLVT share of the logic cells of a level's own block
proc slvt_share { level block } {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [physical $master] } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  if { $cells == 0 } {
    puts "FAIL input: $level has no cells"
    exit 1
  }
  set share [expr { 100.0 * $slvt / $cells }]
  result [expr { $share <= $::slvt_limit_pct }] "slvt $level" \
    [format "%.1f%% of %d cells (%d SLVT), limit %.0f%%" $share $cells $slvt $::slvt_limit_pct]
}

# Slice
set block [load_level [need SLICE_DEF]]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] eq "CORE_WELLTAP" || ![physical $master] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set utilization_limit $utilization_target_pct
result [expr { $utilization <= $utilization_limit }] "utilization fct_slice" [format \
  "%.2f%% (%.0f um2 of cells and taps, %.0f um2 of SRAM, core %.0f um2), limit %.0f%%" \
  $utilization $cell_area $macro_area $core_area $utilization_limit]
slvt_share fct_slice $block

# Top
set block [load_level [need TOP_DEF]]
set core [$block getCoreArea]
slvt_share fct_top $block

# Aspect of the top's die
set die [$block getDieArea]
set aspect [expr { double([$die dx]) / [$die dy] }]
result [expr { $aspect >= $aspect_low && $aspect <= $aspect_high }] "aspect fct_top" [format \
  "%.3f (die %.3f x %.3f um), limits %.2f to %.2f" $aspect [um [$die dx]] [um [$die dy]] $aspect_low $aspect_high]

# Channels and corridor
# The slices stand west to east. A channel is the gap between neighbours, and after the last one
# to the core edge. The corridor is the gap under each slice down to the core edge. The top
# region west of u_slice0 has no edge of its own, so that channel is not measured here.
set row {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fct_slice" } {
    lappend row [list $inst [[$inst getBBox] xMin]]
  }
}
if { [llength $row] != 4 } {
  puts "FAIL input: [llength $row] slices in the top, 4 expected"
  exit 1
}
set row [lsort -integer -index 1 $row]
set previous ""
foreach item $row {
  set inst [lindex $item 0]
  set box [$inst getBBox]
  if { $previous ne "" } {
    set width [um [expr { [$box xMin] - [[$previous getBBox] xMax] }]]
    result [expr { $width <= $channel_limit_um }] "channel [$previous getName] [$inst getName]" \
      [format "%.2f um, limit %.0f um" $width $channel_limit_um]
  }
  set corridor [um [expr { [$box yMin] - [$core yMin] }]]
  result [expr { $corridor <= $channel_limit_um }] "corridor [$inst getName]" \
    [format "%.2f um, limit %.0f um" $corridor $channel_limit_um]
  set previous $inst
}
set width [um [expr { [$core xMax] - [[$previous getBBox] xMax] }]]
result [expr { $width <= $channel_limit_um }] "channel [$previous getName] core edge" \
  [format "%.2f um, limit %.0f um" $width $channel_limit_um]

# Flat timing figures
# Each file holds "name value" lines of one mode and corner.
set sessions {}
foreach path [need FLAT_FIGURES] {
  set session [file rootname [file tail $path]]
  if { ![file exists $path] || [file size $path] == 0 } {
    puts "FAIL input: no flat timing figures at $path"
    exit 1
  }
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if { [llength $line] == 2 } {
      dict set figures $session [lindex $line 0] [lindex $line 1]
    }
  }
  close $channel
  lappend sessions $session
}

proc flat { session name } {
  if { ![dict exists $::figures $session $name] } {
    puts "FAIL input: flat timing $session gives no $name"
    exit 1
  }
  return [dict get $::figures $session $name]
}

# Slice port budgets
# Each copy's budgets hold where every path across its edge meets setup and hold in every mode
# and corner of the flat timing.
foreach slice { u_slice0 u_slice1 u_slice2 u_slice3 } {
  foreach direction { in out } {
    foreach check { setup hold } {
      set worst ""
      set where ""
      foreach session $sessions {
        set slack [flat $session boundary.$slice.$direction.${check}_ps]
        if { $slack ne "none" && ($worst eq "" || $slack < $worst) } {
          set worst $slack
          set where $session
        }
      }
      if { $worst eq "" } {
        note "budget $slice $direction $check" "no path crosses this edge"
      } else {
        result [expr { $worst >= 0 }] "budget $slice $direction $check" \
          [format "worst slack %.1f ps (%s)" $worst $where]
      }
    }
  }
}

# Clock skew and insertion delay
# A placed design has no tree, so the figures can't be measured there.
if { $stage ne "routed" } {
  result 0 clock "the $stage design has no clock tree, so skew and insertion delay are not measured"
} else {
  foreach session { func_ss func_ff } {
    set pins {}
    set means {}
    foreach slice { u_slice0 u_slice1 u_slice2 u_slice3 } {
      lappend pins [flat $session clock.$slice.pin_ps]
      lappend means [flat $session clock.$slice.registers_ps]
      note "insertion $slice $session" [format "%.1f ps at the clock pin, %.1f ps mean at the registers" \
        [lindex $pins end] [lindex $means end]]
    }
    set spread [expr { [tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins] }]
    result [expr { $spread <= $slice_skew_limit_ps }] "skew slice pins $session" \
      [format "%.1f ps across the four clock pins, limit %.0f ps" $spread $slice_skew_limit_ps]

    set top_mean [flat $session clock.top.registers_ps]
    set port_low [flat $session clock.top.port_registers_min_ps]
    set port_high [flat $session clock.top.port_registers_max_ps]
    set hops [list [list top u_slice0 [expr { abs(($port_low + $port_high) / 2.0 - [lindex $means 0]) }]]]
    for { set k 1 } { $k < 4 } { incr k } {
      lappend hops [list u_slice[expr { $k - 1 }] u_slice$k [expr { abs([lindex $means $k] - [lindex $means $k-1]) }]]
    }
    foreach hop $hops {
      lassign $hop from to skew
      result [expr { $skew <= $slice_skew_limit_ps }] "skew $from $to $session" \
        [format "%.1f ps between the mean register arrivals, limit %.0f ps" $skew $slice_skew_limit_ps]
    }

    set off [expr { max($top_mean - $port_low, $port_high - $top_mean) }]
    result [expr { $off <= $port_spread_limit_ps }] "skew port registers $session" [format \
      "%s registers from %.1f to %.1f ps, %.1f ps off the mean %.1f ps of the top's registers, limit %.1f ps" \
      [flat $session clock.top.port_registers_count] $port_low $port_high $off $top_mean $port_spread_limit_ps]
  }
}

if { $failures > 0 } {
  puts "TARGETS FAIL ($stage): $failures misses"
  exit 1
}
puts "TARGETS PASS ($stage)"
