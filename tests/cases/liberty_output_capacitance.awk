# Bad input for the view check: rec_out[240] given back the 4.3 fF of its wire as pin capacitance,
# which timers that add it to the load read as extra delay
/pin\("rec_out\[240\]"\)/ { inside = 1 }
inside && /^ *capacitance :/ { sub(/: [0-9.]+/, ": 4.2846"); inside = 0 }
{ print }
