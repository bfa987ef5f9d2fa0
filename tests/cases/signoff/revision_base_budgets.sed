s|^sdc = \["eco/constraints/wfe_top.sdc"\]|sdc = ["constraints/wfe_top.sdc"]|
