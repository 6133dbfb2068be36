# fct_slice, scan shift mode
set timing_mode shift
source [file join [file dirname [info script]] fct_slice.sdc]
