# Netlist and parasitics of one level from its DEF, for the checks that read both

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL input: $name is not set"
    exit 1
  }
  return $::env($name)
}

foreach lef [need CHECK_LEFS] {
  if { ![file exists $lef] } {
    puts "FAIL input: no LEF at $lef"
    exit 1
  }
  read_lef $lef
}
foreach liberty [need CHECK_LIBERTY] {
  read_liberty $liberty
}
set def [need LEVEL_DEF]
if { ![file exists $def] } {
  puts "FAIL input: no DEF at $def"
  exit 1
}
read_def $def

set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  puts "FAIL input: $unplaced instances of $def are not placed"
  exit 1
}

# A level counts as routed once its signal nets carry wires.
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_nets
  if { [$net getWire] ne "NULL" } {
    incr routed
  }
}

# Taps, fill and decap have no function and no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] eq "CORE_WELLTAP" || [$master isFiller] || [$master isEndCap]
         || [string match DECAP* [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [need OUT_NETLIST]

# Extraction needs wires. A placed level gets the placement estimate, so its figures are
# estimates and say so.
if { $routed > 0.9 * $signal_nets } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [need RCX_RULES]
  write_spef [need OUT_SPEF]
  set stage routed
} else {
  source [need RC_SCRIPT]
  estimate_parasitics -placement -spef_file [need OUT_SPEF]
  set stage placed
}

set channel [open [need OUT_STAGE] w]
puts $channel "$stage $def"
close $channel
puts "INFO [$block getName]: $stage, $routed of $signal_nets signal nets routed, parasitics in $::env(OUT_SPEF)"
