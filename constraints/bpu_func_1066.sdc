# bpu constraints, functional mode at 1066.6 ps (ps, fF)
# Only the sign-off of the slower grade reads this file. The flow, the views
# and the own checks are built and judged at 937.5 ps.
set core_period 1066.6
set csr_period 4000.0
set scan_enable 0

source [file join [file dirname [info script]] bpu_common.sdc]
