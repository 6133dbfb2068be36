# Bad input for the root gate check: the slice's own clock gate held open by its enable pin
/ICGx2_ASAP7_75t_[A-Z]* \\u_own_gate\.u_icg /,/);/{
  s/\.ENA([^)]*)/.ENA(1'b1)/
}
