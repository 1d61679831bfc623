# bpu constraints, functional mode at 937.5 ps (ps, fF)
set core_period 937.5
set csr_period 4000.0
set scan_enable 0

source [file join [file dirname [info script]] bpu_common.sdc]
