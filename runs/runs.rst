Runs
====

One row a run that decided something, newest last. Setup (WNS, TNS) is at
the slow corner and hold at the fast corner, both as the flow reports them at
the stage reached, unless the row names a sign-off run. Overflow is what
global routing left over the adjusted capacity, and DRC the router's count
after detailed routing. Area is the standard cells' area. A dash is a figure
that the run did not produce. ``signoff.csv`` holds the main figures of the
last whole sign-off of each configuration. Each whole sign-off run compares
its own figures with this file (its ``record`` check, within 2%), so a
commit carries the figures that its build must reproduce. ``make records``
writes the file again with ``runs/figures.py`` from the runs' reports, as
the last step of ``make signoff``, after the hand-off manifests have read
the tree. It carries the same rows as the sign-off command's own
``--record``, which ``make signoff`` no longer uses because it would change
the committed tree during the run.

========================= ===== ============= ======== ======== ========= ================= === ========== ================================================================
run                       level stage reached WNS (ps) TNS (ps) hold (ps) overflow (tracks) DRC area (um2) record
========================= ===== ============= ======== ======== ========= ================= === ========== ================================================================
lane R90 trial            lane  route         +91.8    0        --        --                602 --         *Lane floorplan trial*
opening-test units        lane  synthesis     --       --       --        --                --  --         *Sizing: opening-test units per lane*
first full pass, flow     lane  GDS           +78.7    0        +7.5      1                 0   3,104      *First full pass*
first full pass, flow     top   GDS           +150.8   0        +9.7      8                 0   2,730      *First full pass*
first full pass, flat     tile  GDS           +78.7    0        +9.1      --                --  --         *Flat timing of the tile*
first full pass, sign-off lane  sign-off      +88.0    0        +7.5      --                0   3,104      *First full pass*
first full pass, sign-off top   sign-off      +165.7   0        +9.5      --                0   2,730      *First full pass*
second R90 trial, stubs   lane  route         +90.5    0        +5.4      2                 560 --         *Lane floorplan trial: node buffer turned R90, second attempt*
make signoff              both  sign-off      +88.0    0        +7.5      --                0   3,104      *make signoff at commit fcb4504*
top 1.5:1 trial, flow     top   GDS           +202.9   0        +12.2     3                 0   2,747      *Top outline trial at 1.5:1*
base timed for revision   top   GDS           +202.9   0        +12.2     --                --  2,747      *Reading of the base before the freeze*
revision ECO, flow        top   GDS           +202.9   0        +12.2     --                0   2,747      *Revision for the revised chip floorplan*
hand-off views            both  hand-off      --       --       --        --                --  --         *Hand-off views, first build*
make signoff, base        lane  sign-off      +88.0    0        +7.5      --                0   3,104      *make signoff of the base at commit d57a2be*
make signoff, base        top   sign-off      +210.1   0        +11.4     --                0   2,747      *make signoff of the base at commit d57a2be*
make signoff, revision    lane  sign-off      +88.0    0        +7.5      --                0   3,104      *make signoff of both revisions, commits d57a2be and f3e2549*
make signoff, revision    top   sign-off      +210.1   0        +11.4     --                0   2,747      *make signoff of both revisions, commits d57a2be and f3e2549*
two banks, pins facing    lane  GDS           +56.8    0        +7.7      4                 0   3,123      *Lane floorplan with the node buffer in two banks*
two banks, both MY        lane  GDS           +68.0    0        +8.0      3                 0   3,123      *Lane floorplan with the node buffer in two banks*
hold repair by class      top   GDS           +205.8   0        +11.3     7                 0   2,838      *Hold buffers of the top by class*
banks 4 um from edge      lane  GDS           +81.0    0        +8.6      2                 0   3,069      *Lane floorplan with the node buffer in two banks*
stack straps              lane  GDS           +80.4    0        +8.6      3                 0   3,069      *Lane floorplan with the node buffer in two banks*
top, density 0.50         top   GDS           +200.5   0        +11.4     22                0   2,819      *Top around the two-bank lanes*
top around new lanes      top   GDS           +186.6   0        +10.4     7                 0   2,809      *Top around the two-bank lanes*
make signoff 1.1, base    lane  sign-off      +89.7    0        +5.8      --                0   3,069      *make signoff of release 1.1 at commit cce7ac9*
make signoff 1.1, base    top   sign-off      +194.7   0        +9.2      --                0   2,809      *make signoff of release 1.1 at commit cce7ac9*
make signoff 1.1, rev.    lane  sign-off      +89.7    0        +5.8      --                0   3,069      *make signoff of release 1.1 at commit cce7ac9*
make signoff 1.1, rev.    top   sign-off      +194.7   0        +9.2      --                0   2,809      *Revision on release 1.1's base*
lane power and drop 1.1   lane  sign-off      --       --       --        --                --  3,069      *Lane power and static drop from the sign-off*
lane hold margin, 1.1     lane  sign-off      +89.7    0        +5.8      --                0   3,069      *Lane hold margin from global route to sign-off*
request buffers at pins   top   GDS           +186.6   0        +10.4     --                0   2,809      *Request port buffers beside their pins*
make signoff 1.2, base    lane  sign-off      +89.7    0        +5.8      --                0   3,069      *make signoff of release 1.2 at commit acdb07c*
make signoff 1.2, base    top   sign-off      +194.7   0        +9.2      --                0   2,809      *make signoff of release 1.2 at commit acdb07c*
make signoff 1.2, rev.    lane  sign-off      +89.7    0        +5.8      --                0   3,069      *make signoff of release 1.2 at commit acdb07c*
make signoff 1.2, rev.    top   sign-off      +194.7   0        +9.2      --                0   2,809      *make signoff of release 1.2 at commit acdb07c*
1.2 at 1,111 ps, reading   lane  GDS           -58.6    --       +7.1      --                --  3,069      *900 MHz grade*
1.2 at 1,111 ps, reading   top   GDS           +47.6    --       +10.4     --                --  2,809      *900 MHz grade*
900, outline at 53.0%     lane  global route  +61.1    0        +10.0     6                 --  3,133      *900 MHz grade*
900, release outline      lane  GDS           +54.8    0        +6.7      --                0   3,112      *900 MHz grade*
900, crossings at 1,250   top   GDS           +85.5    0        +10.7     9                 0   2,832      *900 MHz grade*
900, crossings at 1,111   top   GDS           +118.7   0        +13.0     --                0   2,815      *900 MHz grade*
900 first pass, sign-off  lane  sign-off      +61.0    0        +3.4      --                0   3,112      *900 MHz grade*
900 first pass, sign-off  top   sign-off      +136.5   0        +7.8      --                0   2,815      *900 MHz grade*
900 first pass, sign-off  rev.  sign-off      +136.5   0        +7.8      --                0   2,815      *900 MHz grade*
900, release pins         lane  GDS           +33.1    0        +4.4      --                0   --         *900 MHz grade*
900, lane hold to 15 ps   lane  GDS           +36.8    0        +10.2     --                0   3,186      *900 MHz grade*
900, release pins         top   GDS           +100.9   0        +11.5     --                0   --         *900 MHz grade*
900, scan-enable span     top   GDS           +134.8   0        +10.8     --                0   2,770      *900 MHz grade*
900 clean run, sign-off   lane  sign-off      +43.8    0        +7.2      --                0   3,186      *make signoff of release 1.3 candidate 0df4599*
900 clean run, sign-off   top   sign-off      +103.6   0        +9.1      --                0   2,779      *make signoff of release 1.3 candidate 0df4599* (FAIL)
900 rebuilt top, --only   top   sign-off      +150.8   0        +6.9      --                0   2,770      *900 MHz grade*
900 rebuilt top, --only   rev.  sign-off      +142.4   0        +6.9      --                0   2,770      *900 MHz grade*
800 clean run 0df4599     lane  sign-off      +89.7    0        +5.8      --                0   3,069      *make signoff of release 1.3 candidate 0df4599*
800 clean run 0df4599     top   sign-off      +194.7   0        +9.2      --                0   2,809      *make signoff of release 1.3 candidate 0df4599*
800 clean run 0df4599     rev.  sign-off      +194.7   0        +9.2      --                0   2,809      *make signoff of release 1.3 candidate 0df4599*
1.3 run, 900 MHz          lane  sign-off      +43.8    0        +7.2      --                0   3,186      *make signoff of release 1.3 at commit 43bc853*
1.3 run, 900 MHz          top   sign-off      +150.8   0        +6.9      --                0   2,770      *make signoff of release 1.3 at commit 43bc853*
1.3 run, 900 MHz          rev.  sign-off      +142.4   0        +6.9      --                0   2,770      *make signoff of release 1.3 at commit 43bc853*
1.3 run, 800 MHz          lane  sign-off      +89.7    0        +5.8      --                0   3,069      *make signoff of release 1.3 at commit 43bc853*
1.3 run, 800 MHz          top   sign-off      +194.7   0        +9.2      --                0   2,809      *make signoff of release 1.3 at commit 43bc853*
1.3 run, 800 MHz          rev.  sign-off      +194.7   0        +9.2      --                0   2,809      *make signoff of release 1.3 at commit 43bc853*
skid ECO, 800 MHz         top   GDS           +186.6   0        +10.4     --                0   2,843      *Skid-slice ECO of release 1.4*
skid ECO, 900 MHz         top   GDS           +146.3   0        +10.8     --                0   2,807      *Skid-slice ECO of release 1.4*
1.4 run, 900 MHz          lane  sign-off      +43.8    0        +7.2      --                0   3,186      *make signoff of release 1.4 at commit 5ed3f9a*
1.4 run, 900 MHz          top   sign-off      +154.5   0        +7.3      --                0   2,807      *make signoff of release 1.4 at commit 5ed3f9a*
1.4 run, 900 MHz          rev.  sign-off      +144.3   0        +7.3      --                0   2,807      *make signoff of release 1.4 at commit 5ed3f9a*
1.4 run, 800 MHz          lane  sign-off      +89.7    0        +5.8      --                0   3,069      *make signoff of release 1.4 at commit 5ed3f9a*
1.4 run, 800 MHz          top   sign-off      +194.7   0        +9.2      --                0   2,843      *make signoff of release 1.4 at commit 5ed3f9a*
1.4 run, 800 MHz          rev.  sign-off      +194.7   0        +9.2      --                0   2,843      *make signoff of release 1.4 at commit 5ed3f9a*
1.5 new top, flow         top   GDS           +205.8   0        +11.0     56                0   2,859      *make signoff of release 1.5 at commit 2147085* (900 MHz)
1.5 new top, flow         top   GDS           +277.0   0        +10.8     18                0   2,835      *make signoff of release 1.5 at commit 2147085* (800 MHz)
1.5 run, 900 MHz          lane  sign-off      +43.8    0        +7.2      --                0   3,186      *make signoff of release 1.5 at commit 2147085*
1.5 run, 900 MHz          top   sign-off      +215.5   0        +8.2      --                0   2,859      *make signoff of release 1.5 at commit 2147085*
1.5 run, 900 MHz          rev.  sign-off      +158.7   0        +8.2      --                0   2,859      *make signoff of release 1.5 at commit 2147085*
1.5 run, 800 MHz          lane  sign-off      +89.7    0        +5.8      --                0   3,069      *make signoff of release 1.5 at commit 2147085*
1.5 run, 800 MHz          top   sign-off      +290.1   0        +9.2      --                0   2,835      *make signoff of release 1.5 at commit 2147085*
1.5 run, 800 MHz          rev.  sign-off      +261.7   0        +9.2      --                0   2,835      *make signoff of release 1.5 at commit 2147085*
========================= ===== ============= ======== ======== ========= ================= === ========== ================================================================
