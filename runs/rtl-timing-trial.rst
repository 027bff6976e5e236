RTL trial: registered clock-gate enables and shorter estimate paths
===================================================================

Behind the bare trial tree the clock-gate enables missed (path-B stage gates
from the broadcast at -138 ps, compare record gates at -65 ps), and the
synthesis estimate put the scheduler's path from the context-queue read
pointer at -261 ps. We tried an RTL change on top of commit d1d644f that
registered every gate enable in a flip-flop of its own, made the context
queue head a register, decoded the compare's mode and position one-hot, and
restructured the statistics divider into paired steps and the cost loop's
inputs.

The bench passed at 4 and 8 lanes, and the estimate improved, but the
design grew by 7.5 %:

==============================  ==========  ==========
Synthesis estimate              d1d644f     trial
==============================  ==========  ==========
Cells                           107,118     121,827
FLOW-040 miss (ps)              -94         -50
Queue read pointer path (ps)    -261        +40
Path-B horizontal filter (ps)   -134        -134
==============================  ==========  ==========

Meanwhile the routed layout of r13 met every setup and hold item of the
sign-off command's timing group in both modes at every corner (setup
+8.8 ps, hold +5.2 ps), because the flow's repair after the tree and after
global routing fixes the enables and the fan-out that the estimate counts
against us. We therefore did not take the trial. It stays a known fix if a
later layout misses on those enables. The patch was not kept.
