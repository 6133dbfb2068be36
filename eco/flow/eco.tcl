# Metal-only ECO of the routed top (doc/eco.rst)
#
# Reads the base (ECO_BASE_DEF, release 1.4's routed top), applies the edits of ECO_PATCH to the
# connections of existing cells only, takes the wires of every net whose pins changed, routes
# those nets again and writes the result as 6_1_fill.odb of its own flow variant, for the flow's
# final report and GDS. No cell is added, removed, moved or resized: an edit that would need one
# stops the stage.
#
# Patch lines: instance pin old-net new-net, '-' for no net. A new net that the base lacks is
# created. The old net must be the pin's net in the base, or the stage stops.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_BASE_DEF)
# the constraints as after the clock tree (propagated clocks, port budgets from the registers)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# the edits; with ECO_PATCH = none the base is written as it stands, for its own GDS
set edits {}
if { $::env(ECO_PATCH) eq "none" } {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}
set channel [open $::env(ECO_PATCH)]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  # words, not a Tcl list: names keep their escapes as the database holds them
  set words [regexp -all -inline {\S+} $line]
  if { [llength $words] != 4 } {
    utl::error FLW 990 "ECO: unparsed patch line: $line"
  }
  lappend edits $words
}
close $channel
if { [llength $edits] == 0 } {
  utl::error FLW 991 "ECO: the patch holds no edit."
}

# every edit is checked against the base before any is made
foreach edit $edits {
  lassign $edit name pin old new
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 992 "ECO: the base has no instance $name."
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 993 "ECO: $name has no pin $pin."
  }
  set net [$iterm getNet]
  set current [expr { $net eq "NULL" ? "-" : [$net getName] }]
  if { $current ne $old } {
    utl::error FLW 994 "ECO: $name/$pin is on $current in the base, the patch says $old."
  }
}

# routing layers as the floorplan set them
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set_thread_count $::env(NUM_CORES)
global_route -start_incremental

set touched [dict create]
set created 0
foreach edit $edits {
  lassign $edit name pin old new
  set iterm [[$block findInst $name] findITerm $pin]
  if { $old ne "-" } {
    dict set touched $old 1
    $iterm disconnect
  }
  if { $new ne "-" } {
    set net [$block findNet $new]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block $new]
      incr created
    }
    $iterm connect $net
    dict set touched $new 1
  }
  puts "ECO: $name/$pin from $old to $new"
}

# take the old wires of the touched nets; a net left with no pins goes
set destroyed 0
dict for { name - } $touched {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $edits] edits, $created new nets, wires of $destroyed nets taken"

global_route -end_incremental

source $::env(FLOW_DIR)/eco_route.tcl

# nothing but connections and wires may have changed
set cells_after [llength [$block getInsts]]
if { $cells_after != $cells_before } {
  utl::error FLW 995 "ECO: the base had $cells_before cells, the result has $cells_after."
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $places_before $name] \
      || [dict get $places_before $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] } {
    incr changed
    puts "ECO: [$inst getName] moved or changed"
  }
}
if { $changed } {
  utl::error FLW 996 "ECO: $changed cells moved, resized or changed."
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
