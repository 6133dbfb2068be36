# fct_top, functional mode
set timing_mode func
source [file join [file dirname [info script]] fct_top.sdc]
