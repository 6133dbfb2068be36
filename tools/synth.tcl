# Synthesis of one level with gatesyn; tools.mk sets the SYNTH_* variables

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# libraries
#
# The standard cells come first, because the first library sets the time unit
# (ps) and the SRAM views are in ns.
foreach lib $env(SYNTH_LIBERTY) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBERTY) {
    read_liberty $lib
}
read_lef {*}$env(SYNTH_LEF)
set_dont_use $env(SYNTH_DONT_USE)

# registers
#
# The sign-off rtl check pairs flops by name, so every register keeps its name
# and stores its own value, also where it is constant or equal to another.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set blackboxes {}
foreach module $env(SYNTH_BLACKBOX) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the clock at the registers, as in sign-off, but
# gatesyn counts them from the clock source when it models the tree. A zero
# latency keeps the clocks ideal, and the gate check takes the 100 ps by which
# a root clock gate is clocked ahead of the registers behind it.
set_clock_latency 0 [all_clocks]
set_clock_gating_check -setup 100

# The kit clock gates are instantiated through fct_clock_gate and stay as they are.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The metal revision's tie cells (fct_revision) stay, both polarities of each bit, and the
# logic reads their nets rather than the constants, so that a metal change moves a bit.
set revision_ties [get_cells -hierarchical -filter {ref_name =~ TIE*}]
if {[llength $revision_ties]} {
    set_dont_touch $revision_ties
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_ties -filter {direction == output}]]
}

synthesize -stages $out/stages

# reports
report_results > $out/$top.results.txt
report_cell_usage > $out/$top.stat
report_estimate -path_count 4 > $out/$top.estimate.txt
report_checks -path_count 20 -digits 1 > $out/$top.timing.txt
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -path_count 20 -digits 1 -to [all_registers -clock $name -data_pins] > $out/$top.timing.$name.txt
}
report_checks -path_count 20 -digits 1 -to [all_outputs] > $out/$top.timing.outputs.txt
report_check_types > $out/$top.electrical.txt

# Cell classes for the run record. SRAMs and hardened slices count as macros,
# scan flops with the flops they replace, and the SLVT share is taken over
# standard cells only.
set classes {flops clock_gates macros ties buffers logic}
foreach class $classes {
    set count($class) 0
}
foreach vt {L R SL} {
    set flavour($vt) 0
}
set standard_area 0.0
set total_area 0.0
foreach cell [get_cells -hierarchical *] {
    set name [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} {
        set area 0.0
    }
    set total_area [expr {$total_area + $area}]
    if {[string match fakeram* $name] || [string match fct_* $name]} {
        incr count(macros)
        continue
    }
    if {[regexp {^(DFF|SDF)} $name]} {
        incr count(flops)
    } elseif {[string match ICG* $name]} {
        incr count(clock_gates)
    } elseif {[string match TIE* $name]} {
        incr count(ties)
    } elseif {[regexp {^(BUF|HB)} $name]} {
        incr count(buffers)
    } else {
        incr count(logic)
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        incr flavour($vt)
    }
    set standard_area [expr {$standard_area + $area}]
}
set standard [expr {$count(flops) + $count(clock_gates) + $count(ties) + $count(buffers) + $count(logic)}]

set summary [open $out/$top.summary.txt w]
puts $summary "level $top"
puts $summary "standard_cells $standard"
foreach class $classes {
    puts $summary "$class $count($class)"
}
foreach vt {L R SL} {
    puts $summary "vt_$vt $flavour($vt)"
}
puts $summary [format "slvt_share %.4f" [expr {$standard ? double($flavour(SL)) / $standard : 0.0}]]
puts $summary [format "standard_area_um2 %.1f" $standard_area]
puts $summary [format "total_area_um2 %.1f" $total_area]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $summary

write_netlist $out/$top.v
