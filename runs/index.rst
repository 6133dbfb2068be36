Runs
====

Each run that decided something has a record of the same name beside this table. WNS, TNS
and hold are at the stage reached, in ps, hold at the worst corner. Overflow is that of a
trial global route of the placed design after its rounds, in tracks. Area is the
standard-cell area without taps. A dash marks a check that was not run.

======================  ==========  ======  ========  =====  ========  ===  ========  ======
Run                     Stage       WNS     TNS       Hold   Overflow  DRC  Area um2  Cells
======================  ==========  ======  ========  =====  ========  ===  ========  ======
2026-12-22-slice-place  placement   +41.6   0         +1.9   7         --   1,900.1   12,117
2026-12-22-top-place    placement   -253.1  -7,442.1  +5.6   10        --   3,505.3   24,705
synth_trial (slice)     synthesis   -28.1   -95.0     --     --        --   1,609.0   10,247
synth_trial (top)       synthesis   -218.2  -6,699.9  --     --        --   2,769.2   19,298
======================  ==========  ======  ========  =====  ========  ===  ========  ======
