# Bad input for the view check: the slice view's latest clock insertion 10% late
/timing_type *: *max_clock_tree_path/ { late = 1 }
late && /values\(/ {
  match($0, /"[^"]+"/)
  count = split(substr($0, RSTART + 1, RLENGTH - 2), numbers, ",")
  scaled = ""
  for (index_ = 1; index_ <= count; index_++) {
    scaled = scaled (index_ > 1 ? "," : "") sprintf("%.3f", numbers[index_] * 1.1)
  }
  sub(/"[^"]+"/, "\"" scaled "\"")
}
late && /^ *}$/ { closed++ }
late && closed == 3 { late = 0; closed = 0 }
{ print }
