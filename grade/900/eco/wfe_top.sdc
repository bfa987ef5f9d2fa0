# 900 MHz grade of the revision: the revision's functional constraints with the core clock at 1111 ps
set core_period 1111
source [file join [file dirname [info script]] .. .. .. eco constraints wfe_top.sdc]
