# Bad input for the view check: every clock-to-output figure of desc_out[0] 2% early
/pin\("desc_out\[0\]"\)/ { inside = 1 }
inside && /^ *pin\(/ && !/desc_out\[0\]"/ { inside = 0 }
inside && /cell_(rise|fall)\(/ { table = 1 }
inside && table && /values\(/ { in_values = 1 }
inside && in_values {
  line = $0
  out = ""
  while (match(line, /[0-9]+\.[0-9]+/)) {
    out = out substr(line, 1, RSTART - 1) sprintf("%.3f", substr(line, RSTART, RLENGTH) * 0.98)
    line = substr(line, RSTART + RLENGTH)
  }
  $0 = out line
  if ($0 ~ /\);/) { table = 0; in_values = 0 }
}
{ print }
