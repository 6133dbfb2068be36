# Bad input for the idle ratio: the idle window moved onto the sustained one
$1 == "workload_start_ns" { start = $2 }
$1 == "workload_end_ns" { end = $2 }
$1 !~ /^idle_/ { print }
END {
  print "idle_start_ns", start
  print "idle_end_ns", end
}
