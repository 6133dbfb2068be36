# Bad input for the target check: the top's DEF with its die 10% wider, an aspect near 3.3
$1 == "DIEAREA" && $2 == "(" && $6 == "(" { $7 = int($7 * 1.1) }
{ print }
