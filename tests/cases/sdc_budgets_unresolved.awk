# Bad input for the hand-off SDC check: a stand-alone SDC whose port budgets count from the ideal
# clock edge again, as write_sdc gives them with the reference pin dropped
NR == 1 {
  # header: "... from clk 189.1/222.6 ps, pclk 50.0/60.0 ps (early/late clock arrival)"
  text = $0
  while (match(text, /[a-z_]+ [0-9.-]+\/[0-9.-]+ ps/)) {
    split(substr(text, RSTART, RLENGTH), field, /[ \/]/)
    early[field[1]] = field[2]
    late[field[1]] = field[3]
    text = substr(text, RSTART + RLENGTH)
  }
}
/^set_(input|output)_delay / {
  match($0, /get_clocks \{[^}]+\}/)
  clock = substr($0, RSTART + 12, RLENGTH - 13)
  arrival = ($0 ~ / -min /) ? early[clock] : late[clock]
  $2 = sprintf("%.3f", ($1 == "set_input_delay") ? $2 - arrival : $2 + arrival)
}
{ print }
