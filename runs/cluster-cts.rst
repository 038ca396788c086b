Cluster clock tree against the lanes' insertion delay
=====================================================

The lanes' registers sit behind their own trees, about 236 ps at SS by the lane's
view from its tree stage. The top's registers must be clocked that much later
than a lane's clock pin. Three attempts were made on the placed cluster, each the
tree stage alone followed by a timing report, with four threads.

================== ================================ ================================
Attempt            Lane pins (with insertion)       Top registers
================== ================================ ================================
stock tree, lanes  269 ps (view from the placed     627 ps; 2,990 setup failures
as macro sinks     lane: insertion 0, clock pin
                   2.2 pF)
lanes on a buffer  197 to 219 ps (433 to 455 ps)    459 ps mean, because the four
at the root                                         long wires slowed the root
lanes on one       201 to 218 ps (437 to 454 ps)    437 ps mean
trunk, top tree
one buffer later
================== ================================ ================================

The first attempt used the lane's view from its placed database, whose clock pin
carries the capacitance of all 4,331 flops (2.2 pF), and the tree builder put 332
delay buffers ahead of the top's register tree to match it. Views are now
written from the lane after its tree, and the final ones from its routed
database.

The tree builder treats the 57 clock gates and the lanes as one macro tree, so
the lanes leave the clock net before the tree is built, as the register files
do (``pre_cts.tcl``). After it, ``post_cts_blocks.tcl`` taps the
root for a trunk buffer placed at the middle of the lanes' pins, gives each lane
pin a buffer beside it, and adds buffers ahead of a lane, or ahead of the rest of
the top's tree, one a round, until every lane's pin arrival plus its insertion
is within 20 ps of the top's mean register arrival. In the third attempt one
buffer behind the tap was enough.

In the flow's own mode, ``scan_en`` was still timed at the functional period,
and its paths to the ``pclk`` registers and to the lanes failed by up to 87 ps.
Sign-off holds ``scan_en`` constant in each mode, so the flow mode now gives it
no setup budget.
