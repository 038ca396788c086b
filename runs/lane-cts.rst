Lane clock tree and hold repair
===============================

The lane's tree is built by TritonCTS from BUFx12 on M5, with the platform's clock
wire estimate replaced by M5's resistance. Three runs of the tree stage on the
placed lane of commit 4afd55c's flow decided how the register files and the scan
chains meet the tree. Each is ``make lane-cts`` at eight threads.

=========== ============================================= ============== ============
Run         Change                                        Hold endpoints Hold buffers
=========== ============================================= ============== ============
lane-cts-1  stock: chains by location, register files     4,187          6,639
            on the nearest leaf, 20 ps hold margin
lane-cts-2  chains stitched again leaf by leaf after the   563            2,295
            tree, 8 ps hold margin
lane-cts-3  each register file on a clock buffer of its    563            2,084
            own, fed from the net above the nearest leaf
=========== ============================================= ============== ============

In lane-cts-1 the repair ran for 458 s and added 8.3% to the cell area. Its
buffers were counted by the pins they finally drive: 3,511 sat on scan inputs
(``SDFH/SI``), so most of the hold work was shift paths between neighbours in a
chain that hang on different leaves. Stitching the chains again after the tree,
leaf by leaf, puts neighbours on one buffer, and the shift paths then need no
delay beyond the flop's own clock-to-output. The hold margin came down from 20
to 8 ps, which still covers the 4 to 6 ps by which flat timing at the top reads
a block's hold worse than the block alone.

The register files' clock pins load 25 fF each. On a shared leaf they made that
leaf, and the macro, about 80 ps later than the flops that write it::

  Clock clk
   292.06 source latency u_rf_even_lo/u_macro/rclk ^
  -211.85 target latency u_scanner/stage_src2[0][23]$_DFFE_PP_/CLK ^

With a buffer of their own the macros came to 283 ps against the same flop, and
the hold buffers fell by a further 211. What remains is mostly the macros' own
50 ps of hold on each write input and the ports, whose minimum input delay is 0.
No setup path failed after the tree in any of the three runs.
