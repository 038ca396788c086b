Runs
====

====================== ========= ========== ========= ====== ========= ===== ============ =====================
Run                    Stage     WNS (ps)   TNS (ps)  Hold   Overflow  DRC   Area (um2)   Record
====================== ========= ========== ========= ====== ========= ===== ============ =====================
lane synthesis x3      synthesis --         --        --     --        --    5,643        :doc:`sizing`
lane-place-1           placed    +62.1      0         met    --        --    13,472 (die) :doc:`lane-place-1`
cluster-place-0        global    +14.2      0         --     --        --    74,066 (die) :doc:`cluster-place-1`
cluster-place-1        placed    +92.4      0         --     --        --    77,058 (die) :doc:`cluster-place-1`
lane-cts-1             tree      no fail    0         6,639  --        --    +8.3% cells  :doc:`lane-cts`
lane-cts-3             tree      no fail    0         2,084  --        --    +2.6% cells  :doc:`lane-cts`
cluster-cts-1..3       tree      -408       --        --     --        --    --           :doc:`cluster-cts`
lane-route-1           GDS       signoff    --        --     0         0     13,472 (die) :doc:`lane-route-1` (netlist lost its function)
lane-final-2           GDS       +11.3      0         +1.5   0         0     13,472 (die) :doc:`lane-final-2`
cluster-grt-1          global    +3.7       0         767    0         --    77,058 (die) :doc:`cluster-grt-1`
cluster-grt-1          GDS       -32.3      -2,413    --     0         0     77,058 (die) :doc:`cluster-grt-1` (flow's report)
cluster-signoff-1      signoff   -25.9      -1,570    --     0         0     77,058 (die) :doc:`cluster-signoff-1` (ten checks failed)
lane-final-3           GDS       -3.4       2 endp.   +8.9   0         0     13,472 (die) :doc:`lane-final-3`
lane-eco-1             GDS       +24.3      0         +9.0   0         0     13,472 (die) :doc:`lane-final-3` (signoff: only ir fails)
lane-final-4           signoff   +24.3      0         +9.0   0         0     13,472 (die) :doc:`lane-final-4` (rebuilt from empty; only ir open)
lane-halo-trial        signoff   --         --        --     0         0     13,472 (die) :doc:`lane-final-4` (ir and drc only; drop unchanged)
cluster-final-2        signoff   +7.6       0         +7.3   0         0     77,058 (die) :doc:`cluster-final-2` (ir fails)
cluster-final-3        signoff   +6.5       0         +7.6   0         0     77,058 (die) :doc:`cluster-final-3` (VSS drop open)
full-run-1 lane        signoff   +24.3      0         +9.0   0         0     13,472 (die) :doc:`full-run-1` (make signoff; ir open)
full-run-1 cluster     signoff   +6.5       0         +7.6   0         0     77,058 (die) :doc:`full-run-1` (make signoff; VSS drop open)
lane-grid-trial        ir only   --         --        --     0         0     13,472 (die) :doc:`full-run-1` (M5 offset 0.1; VDD 0.26%)
full-run-2 lane        signoff   +19.5      0         +8.0   0         0     13,472 (die) :doc:`full-run-2` (SIGNOFF PASS)
full-run-2 cluster     signoff   +18.3      0         +6.9   0         0     77,058 (die) :doc:`full-run-2` (one slew miss; VSS drop open)
outline-2 lane         placed    +82.1      0         --     0         --    12,772 (die) :doc:`outline-2` (44% outline; GRT 0 overflow)
outline-2 cluster      floorplan --         --        --     --        --    73,705 (die) :doc:`outline-2` (M7: 2,057 of 5,999 tracks)
outline-2 lane         signoff   +23.8      0         +10.3  0         0     12,772 (die) :doc:`outline-2` (44.00%; only record failed)
outline-2 cluster      global    +30.8      0         --     0         --    73,705 (die) :doc:`outline-2` (placed +91.7; no overflow)
outline-2 cluster      signoff   +10.3      0         +8.2   0         0     73,705 (die) :doc:`cluster-outline-2` (ECO router 489, repair 0; VSS drop, 2 slew pins)
outline-2 cluster      signoff   +11.5      0         +8.2   0         0     73,705 (die) :doc:`cluster-outline-2` (slew round; SIGNOFF OPEN, VSS drop)
final-1 lane           signoff   +24.7      0         +8.7   0         0     12,772 (die) :doc:`final-revision-1` (47.12%; SIGNOFF PASS)
final-1 cluster        global    +30.1      0         --     0         0     73,705 (die) :doc:`final-revision-1` (detailed route 0; ECO not run)
grid-3 cluster         routed    +30.0      0         --     0         0     73,705 (die) :doc:`cluster-grid-3` (columns on the mesh; ir alone: VSS 1.9864%)
grid-3 final clus.     routed    +30.5      0         --     0         0     73,705 (die) :doc:`cluster-grid-3` (ir alone: VSS 2.3679%, fails)
grid-3b cluster        routed    +31.6      0         --     0         0     73,705 (die) :doc:`cluster-grid-3` (M6 at 6 um; ir alone: VSS 1.9713%)
grid-3b final clus.    routed    +30.2      0         --     0         0     73,705 (die) :doc:`cluster-grid-3` (M6 at 6 um; ir alone: VSS 1.8534%)
grid-3b final clus.    signoff   -0.4       -0.4      +8.6   0         0     73,705 (die) :doc:`cluster-grid-3` (SIGNOFF FAIL: slack, clock slew, config)
close-1 cluster        signoff   +6.5       0         +7.4   0         0     73,705 (die) :doc:`cluster-close-1` (only ir: remove the pending row)
close-1 cluster        signoff   +6.5       0         +7.4   0         0     73,705 (die) :doc:`cluster-close-1` (SIGNOFF PASS; VSS 1.9713%)
close-1 final clus.    signoff   +10.4      0         +8.6   0         0     73,705 (die) :doc:`cluster-close-1` (closing round; SIGNOFF PASS)
release-1 lane         signoff   +23.8      0         +10.3  0         0     12,772 (die) :doc:`release-1` (release 1.0; PASS, --release PASS)
release-1 cluster      signoff   +6.5       0         +7.4   0         0     73,705 (die) :doc:`release-1` (release 1.0; PASS, --release PASS)
release-1 final lane   signoff   +24.7      0         +8.7   0         0     12,772 (die) :doc:`release-1` (release 1.0; PASS, --release PASS)
release-1 final clus.  signoff   +10.4      0         +8.6   0         0     73,705 (die) :doc:`release-1` (release 1.0; PASS, --release PASS)
gating-1 lane          placed    +48.2      0         --     --        --    12,772 (die) :doc:`gating-1` (release 1.1; no scanner path to a gate)
gating-1 lane          signoff   +6.9       0         +10.8  0         0     12,772 (die) :doc:`gating-1` (SIGNOFF PASS; 22.74 mW own power)
gating-1 final lane    signoff   +21.9      0         +10.3  0         0     12,772 (die) :doc:`gating-1` (SIGNOFF PASS; 23.67 mW, 47.33%)
gating-1 cluster       placed    +80.7      0         --     --        --    73,705 (die) :doc:`gating-1` (tree stage: 6 hold buffers)
gating-1 final clus.   placed    -78.7      -3,934    --     --        --    73,705 (die) :doc:`gating-1` (completion adder; +20.1 after the tree)
gating-1 cluster       global    --         --        --     0         --    73,705 (die) :doc:`gating-1` (no overflow; detailed route 0 violations, 62 min)
gating-1 final clus.   global    --         --        --     0         --    73,705 (die) :doc:`gating-1` (no overflow)
gating-1 cluster       signoff   -18.1      -570.9    +7.8   0         0     73,705 (die) :doc:`gating-1` (SIGNOFF FAIL: slack, port skew; 102.45 mW own power)
gating-1 cluster       tree      +29.5      0         +13.8  --        --    73,705 (die) :doc:`gating-1` (second tree, own estimate: 5 delay buffers, mean 424 ps)
gating-1 cluster       signoff   +28.8      0         +5.5   0         0     73,705 (die) :doc:`gating-1` (second run; SIGNOFF PASS; 102.18 mW own power)
gating-1 final clus.   global    +30.2      0         --     0         --    73,705 (die) :doc:`gating-1` (second tree; detailed route 0 violations, 67 min)
gating-1 final clus.   signoff   +0.8       0         +1.3   0         0     73,705 (die) :doc:`gating-1` (second run; SIGNOFF PASS; 107.21 mW own power)
density-time-1 lane    signoff   +37.3      0         +4.9   0         0     12,772 (die) :doc:`density-time-1` (mended RTL; SIGNOFF PASS; 22.60 mW own power)
density-time-1 fin. l. signoff   --         --        --     0         1     12,772 (die) :doc:`density-time-1` (first run failed routing: one corner spacing)
density-time-1 fin. l. signoff   +16.9      0         +10.0  0         0     12,772 (die) :doc:`density-time-1` (route repair; SIGNOFF PASS; 23.65 mW own power)
density-time-1 cluster signoff   -43.4      -1,175    -5.6   0         0     73,705 (die) :doc:`density-time-1` (first sign-off; slack, slew fail)
density-time-1 cluster signoff   +27.0      0         +0.45  0         0     73,705 (die) :doc:`density-time-1` (closing round e3dbfee; SIGNOFF PASS)
density-time-1 fin. c. signoff   -0.19      -0.19     --     0         0     73,705 (die) :doc:`density-time-1` (first sign-off; slack fails)
density-time-1 fin. c. signoff   +3.8       0         +2.9   0         0     73,705 (die) :doc:`density-time-1` (closing round e3dbfee; SIGNOFF PASS)
====================== ========= ========== ========= ====== ========= ===== ============ =====================

WNS and TNS are setup at SS with 5% OCV and 30 ps uncertainty, with ideal
clocks before the tree, the flow's estimate after global route, and sign-off's
extraction on a final run. Hold is
the worst slack at FF, or for a tree run the hold buffers that repair added.
Overflow is the global router's, DRC the detailed router's count. The area of a
synthesis run is the cell area with the macros; that of a placed run is the
die.
