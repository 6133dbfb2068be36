# Bad input for the view check: the slice view's latest clock insertion 10% late
/timing_type *: *max_clock_tree_path/ { late = 1 }
late && /values\(/ {
  match($0, /"[^"]+"/)
  value = substr($0, RSTART + 1, RLENGTH - 2)
  sub(/"[^"]+"/, sprintf("\"%.5f\"", value * 1.1))
}
late && /^ *}$/ { closed++ }
late && closed == 3 { late = 0; closed = 0 }
{ print }
