.. ============================================================================
.. 002_lane_first_signoff.rst        First whole sign-off runs of the lane
.. ============================================================================

=======================================
Run 002 First Sign-off Runs of the Lane
=======================================

The lane was taken from detailed placement through clock tree, routing, fill,
GDS merge and views, and the whole sign-off command was run on it three
times. Run 1 used the flow of commit d1de062 extended by the new stages. Runs
2 and 3 followed the fixes below, and run 3 used the RTL of commit cc58ccb.
Each run took about 4 minutes.

1 Failures of Run 1
===================

Run 1 failed four checks. The table gives each with its cause and fix.

===========  ====================================  ==========================================  ==========================================
Check        Report                                Cause                                       Fix
===========  ====================================  ==========================================  ==========================================
ir           0.82% drop, limit 0.3%                context SRAMs and the row ends beside them  M5 and M6 straps 1.8 um apart instead of
                                                   fed through few straps                      5.4 um, SRAM clock buffers 3 um from row
                                                                                               ends
slack        hold -32.6 ps in bringup at SS,       the flow held ``scan_en`` at 0, so hold     a flow SDC that leaves ``scan_en`` free,
             ``scan_en`` into a scan enable pin    repair never saw the shift paths            so repair covers the scan paths
electrical   ``scan_en`` had no port buffer        the port buffer step skipped a port under   every input that reaches logic gets a
                                                   case analysis                               buffer in detailed placement
routing      976 SRAM pins out of reach            SRAM edges off the M4 track grid            SRAM bottoms on a 2.16 um step, one step
                                                                                               between stacked SRAMs
sdc          12 items, no port entry for scan      the configuration named only the data       one entry for every port with the
             ports, drivers and loads              ports                                       budgets, the driver and the load
===========  ====================================  ==========================================  ==========================================

2 Figures
=========

The table compares the three runs.

=======================  ===============  ===============  ===============
Figure                   Run 1            Run 2            Run 3
=======================  ===============  ===============  ===============
WNS, SS                  +50.1 ps         +40.2 ps         +40.2 ps
TNS                      0                0                0
worst hold               -32.6 ps         +13.1 ps (FF)    +13.1 ps (FF)
router violations, DRC   0, 0             0, 0             0, 0
utilization              57.9%            57.9%            57.9%
placed cells             14,846           14,908           14,908
die                      57.456 x 178.2   57.456 x 178.2   57.456 x 178.2
clock insertion, skew    not recorded     165 ps, 13.8 ps  165 ps, 13.8 ps
IR drop                  0.82%            0.245%           0.245%
power (workload)         52.8 mW          52.9 mW          52.9 mW
=======================  ===============  ===============  ===============

Run 3 passed every check but ``record``, since ``runs/signoff.csv`` had no row
for the lane yet. The power and IR figures rest on the typical-only SRAM
views with 3 mW per dictionary and 4 mW per context SRAM, so they are
estimates.
