# the stacks draw 20 times their power, so the drop at their supply nodes passes the lane's share
s/^macro_mw\.fakeram_32x46 = 1\.5/macro_mw.fakeram_32x46 = 30.0/
