# fct_top, scan shift mode
set timing_mode shift
source [file join [file dirname [info script]] fct_top.sdc]
