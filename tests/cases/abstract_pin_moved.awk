# Bad input for the abstract check: the slice's scan_en pin moved 0.864 um east in its LEF
$1 == "PIN" { pin = $2 }
$1 == "END" && $2 == pin { pin = "" }
pin == "scan_en" && $1 == "RECT" {
  $2 = sprintf("%.3f", $2 + 0.864)
  $4 = sprintf("%.3f", $4 + 0.864)
}
{ print }
