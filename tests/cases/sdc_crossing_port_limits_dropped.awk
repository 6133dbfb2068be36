# Bad input for the hand-off SDC check: a stand-alone SDC of the top without the crossings' own
# maximum delays at its ports, so that scan_out[8] counts its budget from the mean clock arrival
/^# Port budgets on clock crossings/ { dropping = 1 }
dropping && /^(#|set_max_delay)/ { next }
{ dropping = 0; print }
