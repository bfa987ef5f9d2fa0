# 900 MHz grade: the release's shift-mode constraints, with the crossings bounded by the grade's core period of 1111 ps
set core_period 1111
source [file join [file dirname [info script]] .. .. .. constraints wfe_top_shift.sdc]
