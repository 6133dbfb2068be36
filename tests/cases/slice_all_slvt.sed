# Bad input for the target check: every LVT and RVT cell of the slice's DEF swapped for its SLVT twin
/^COMPONENTS/,/^END COMPONENTS/{
  s/\(_ASAP7_75t_\)[LR] /\1SL /
}
