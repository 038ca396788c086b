Runs
====

=================== ========= ========== ========= ====== ========= ===== ============ =====================
Run                 Stage     WNS (ps)   TNS (ps)  Hold   Overflow  DRC   Area (um2)   Record
=================== ========= ========== ========= ====== ========= ===== ============ =====================
lane synthesis x3   synthesis --         --        --     --        --    5,643        :doc:`sizing`
lane-place-1        placed    +62.1      0         met    --        --    13,472 (die) :doc:`lane-place-1`
cluster-place-0     global    +14.2      0         --     --        --    74,066 (die) :doc:`cluster-place-1`
cluster-place-1     placed    +92.4      0         --     --        --    77,058 (die) :doc:`cluster-place-1`
=================== ========= ========== ========= ====== ========= ===== ============ =====================

WNS and TNS are setup at SS, ideal clocks, 5% OCV and 30 ps uncertainty. Hold
is at FF before the clock tree. The area of a synthesis run is the cell area
with the macros; that of a placed run is the die.
