# 900 MHz grade: the release's functional constraints with the core clock at 1111 ps; every budget stays in ps
set core_period 1111
source [file join [file dirname [info script]] .. .. .. constraints wfe_top.sdc]
