# Parasitics of one routed level for the hand-off, with the rules that sign-off extracts with

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL input: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file { name } {
  set path [need $name]
  if { ![file exists $path] } {
    puts "FAIL input: no file at $path ($name)"
    exit 1
  }
  return $path
}

foreach lef [need HANDOFF_LEFS] {
  if { ![file exists $lef] } {
    puts "FAIL input: no LEF at $lef"
    exit 1
  }
  read_lef $lef
}
read_def [need_file LEVEL_DEF]
set block [ord::get_db_block]

# Only a routed level is handed off.
set signal_nets 0
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_nets
  if { [$net getWire] ne "NULL" } {
    incr routed
  }
}
if { $routed < 0.9 * $signal_nets } {
  puts "FAIL input: $env(LEVEL_DEF) is not routed ($routed of $signal_nets signal nets have wires)"
  exit 1
}

# Via resistance
# The kit's LEF gives no cut resistance, so extraction would take every via as 0 ohm. The
# kit's RC script gives it per cut layer in kohm.
set tech [ord::get_db_tech]
set vias 0
set rc [open [need_file RC_SCRIPT]]
foreach line [split [read $rc] \n] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm] } {
    [$tech findLayer $layer] setResistance [expr { $kohm * 1000.0 }]
    incr vias
  }
}
close $rc
if { $vias == 0 } {
  puts "FAIL input: no via resistance in $env(RC_SCRIPT)"
  exit 1
}

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [need_file RCX_RULES]
write_spef [need OUT_SPEF]

puts "INFO [$block getName]: $routed of $signal_nets signal nets routed, $vias via layers with resistance, parasitics in $env(OUT_SPEF)"
