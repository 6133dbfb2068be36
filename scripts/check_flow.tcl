# Landing checks of a placed level: constraints, macros and supplies

set failures 0

proc result { ok item text } {
  upvar #0 failures failures
  if { $ok } {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL settings: $name is not set"
    exit 1
  }
  return $::env($name)
}

# design
read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
foreach lib [setting LIB_FILES] {
  read_liberty $lib
}
foreach file [list [setting STAGE_DEF] [setting CHECK_SDC]] {
  if { ![file exists $file] } {
    puts "FAIL input: $file does not exist"
    exit 1
  }
}
read_def [setting STAGE_DEF]

# Constraints
# OpenSTA only warns about a name that matches nothing, so every get_* command
# is counted here and an empty result fails.
set empty_matches {}
foreach command { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename $command checked_$command
  proc $command { args } [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if { [llength $found] == 0 } {
      lappend ::empty_matches "COMMAND $args"
    }
    return $found
  }]
}
read_sdc [setting CHECK_SDC]
foreach command { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename $command {}
  rename checked_$command $command
}
result [expr { [llength $empty_matches] == 0 }] sdc.matches \
  "[llength $empty_matches] constraint queries match nothing [lrange $empty_matches 0 4]"

sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
set endpoints 0
regexp {There are (\d+) unconstrained endpoints} $setup_report -> endpoints
result [expr { $endpoints == 0 }] sdc.endpoints "$endpoints unconstrained endpoints"
set setup_warnings [regexp -all -inline -line {^Warning: .*$} $setup_report]
result [expr { [llength $setup_warnings] == 0 }] sdc.setup \
  "[llength $setup_warnings] timing setup warnings [lrange $setup_warnings 0 2]"

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
result [expr { [llength $macros] > 0 }] macro.count "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set placed [expr { [$inst getPlacementStatus] in { FIRM LOCKED COVER } }]
  set inside [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                     && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
  lassign [$inst getOrigin] x y
  set on_grid [expr { $x % $grid == 0 && $y % $grid == 0 }]
  result [expr { $placed && $inside && $on_grid }] macro.$name \
    "status [$inst getPlacementStatus], inside core $inside, on grid $on_grid"
  foreach other $macros {
    if { $other eq $inst || [$other getName] < $name } {
      continue
    }
    set other_box [$other getBBox]
    set overlap [expr { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] }]
    result [expr { !$overlap }] macro.$name.overlap "against [$other getName]"
  }
}

# Supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr { [llength $unconnected] == 0 }] supply.pins \
  "[llength $unconnected] supply pins off their supply net [lrange $unconnected 0 4]"

# netlist for equivalence checking
if { [info exists ::env(CHECK_NETLIST)] } {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
}

if { $failures > 0 } {
  puts "flow checks: $failures failed"
  exit 1
}
puts "flow checks: all passed"
