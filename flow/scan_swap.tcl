# Scan flops in place of the plain flops

set block [ord::get_db_block]
set db [ord::get_db]

# Scan twins
# SDFH and SDFL have QN only and store the inverse of D, as DFFHQN does, so a QN flop keeps
# its function as it is. A Q flop (DFFHQx4) keeps it with an inverter ahead of D.
set twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3 DFFLQx4 SDFLx4
}

# Synchroniser flops
# They stay plain flops off the chains. Their wrappers are found as modules where the
# database keeps the hierarchy, else by the wrapper instance names in the RTL.
set synchroniser_flops [dict create]
set wrapper_names {}
if { [llength [$block getModInsts]] > 0 } {
  foreach module_inst [$block getModInsts] {
    set module [[$module_inst getMaster] getName]
    foreach wrapper $::env(SCAN_WRAPPERS) {
      if { $module eq $wrapper || [string match "${wrapper}_*" $module] } {
        foreach inst [[$module_inst getMaster] getInsts] {
          dict set synchroniser_flops [$inst getName] 1
        }
      }
    }
  }
} else {
  foreach file [glob $::env(RTL_DIR)/*.sv] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach wrapper $::env(SCAN_WRAPPERS) {
      foreach { match name } [regexp -all -inline -line "^\\s*$wrapper\\s+(\\w+)\\s*\\(" $text] {
        lappend wrapper_names $name
      }
    }
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isSequential] } {
      continue
    }
    set path [lrange [split [string map {\\ {}} [$inst getName]] ./] 0 end-1]
    foreach name $wrapper_names {
      if { [lsearch -exact $path $name] >= 0 } {
        dict set synchroniser_flops [$inst getName] 1
      }
    }
  }
}
puts "Scan: [dict size $synchroniser_flops] synchroniser flops in [llength $wrapper_names] wrapper instances stay off the chains"

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set inverted 0
set kept {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [dict exists $synchroniser_flops [$inst getName]] } {
    continue
  }
  if { ![regexp {^([A-Za-z0-9]+)(_ASAP7_.*)$} [$master getName] -> stem flavour] } {
    continue
  }
  if { [string match ICG* $stem] || [string match SDF* $stem] } {
    continue
  }
  if { ![dict exists $twins $stem] } {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  set twin [$db findMaster [dict get $twins $stem]$flavour]
  if { $twin eq "NULL" } {
    utl::error FLW 930 "No scan twin [dict get $twins $stem]$flavour in the libraries."
  }

  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output_pin [expr { [$inst findITerm QN] ne "NULL" ? "QN" : "Q" }]
  set output [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm CLK] connect $clock
  if { $output ne "NULL" } {
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SE] connect $scan_enable
  if { $output_pin eq "Q" } {
    set inverter_master [$db findMaster INVx1$flavour]
    set inverter [odb::dbInst_create $block $inverter_master "${name}_scan_inverter"]
    set inverted_data [odb::dbNet_create $block "${name}_scan_d"]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverted_data
    [$flop findITerm D] connect $inverted_data
    incr inverted
  } else {
    [$flop findITerm D] connect $data
  }
  incr swapped
}

# Any other register without a twin would leave a hole in the chains.
if { [llength $kept] > 0 } {
  utl::error FLW 931 "Registers without a scan twin outside the synchronisers: [join [lrange $kept 0 9] {, }]"
}

puts "Scan: $swapped flops swapped to their scan twins, $inverted of them behind an inverter"
