Lane route 1: a netlist that lost its function
==============================================

The first lane taken to GDS (``make lane-final`` on commit 2da03bd, eight
threads) routed clean: global route without overflow, detailed route in 38
minutes to zero violations, no antenna violation. The whole ``signoff run`` on
it failed in function, and this decided the next steps.

================ ====================================================================
Check            Result
================ ====================================================================
slack            36 of 36 items passed (setup and hold, both modes, every corner)
equiv            3 of 4,331 registers' next states differ from the synthesized netlist
                 (``u_scanner.operand_src1[38]``, ``[6]``, ``stage_src1[0][70]``)
rtl              162 registers and 128 register-file inputs differ from the RTL
gatesim          every run fails on the final netlist, for example
                 ``store 16 element 34: got c0a129bc, expected c0a1297c``
structure        ``done_data`` constant, ``scan_mode`` unread
electrical       ``scan_in[0]``, ``scan_out[0]``, ``[2]`` and ``[3]`` meet flops with no buffer
================ ====================================================================

The same three registers differ from synthesis in that run's detailed-route
database, and the detailed router changes no netlist, so the damage was done in
the tree or the global-route stage. The lane was built again with the fixes
below, and the new run's databases were checked stage by stage with
``signoff run --only equiv`` (and ``rtl`` after global route): placement, tree
and global route all passed, so the fault did not come back. Which repair move
changed the function was not found, so every lane and cluster run is now
judged by ``equiv``, ``rtl`` and ``gatesim`` before its figures are used.

The other failures were fixed in the design and the flow:

- ``scan_mode`` steers only the top's reset synchronizers and was an unread
  lane input. It was removed from the lane (RTL freeze is the last point where
  the lane's pins may change).
- ``done_data`` carries the reduction sum of the final revision and stays 0
  until then. It is listed under ``[[allow]]`` with that reason, because the
  final revision must keep the lane's pins.
- The scan stitcher now puts a buffer between every scan port and its chain
  when the flow has not.
