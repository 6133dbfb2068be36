# Bad input for the hand-off SDC check: the top's maximum delays between its two clocks 10% looser
/^ *-to \[get_clocks \{[a-z]+\}\] [0-9.]+$/ { $NF = sprintf("%.3f", $NF * 1.1) }
{ print }
