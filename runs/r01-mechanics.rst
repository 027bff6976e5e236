r01: flow mechanics on a stand-in netlist
=========================================

Before the RTL landed we ran every stage on a stand-in of our own: the fixed ports, the twelve macros
behind wrappers named as in the RTL, a two-flop reset synchronizer, one clock gate and eight lanes of
random arithmetic. It synthesized to 88,394 cells (10,424 registers, 18,333 um2 with the macros), so the
outline came out at 218 x 137 um, close to the plan's 222 x 139 um. The stand-in is not kept.

Three faults of the flow showed up and were mended:

- The SRAM clock pins first hung straight on the nearest leaf of the register tree. Two window banks
  landed on one leaf, whose registers then arrived 60 ps late. Each SRAM now gets a buffer of its own,
  driven from the level above that leaf.
- The half-empty strips along the macro pins cover tap cells, so ``check_placement`` failed. They now
  steer global placement only and are removed before legalization.
- A stitching variable took the name of the stage's output path, and the stage wrote its database
  under the name of a port object.

::

    ss registers 10424 insertion 361.1 mean 288.4 skew 77.1 sram_min 322.8 sram_max 378.5
    ss registers 10424 insertion 301.7 mean 288.3 skew 17.7 sram_min 316.4 sram_max 330.4

=========================  =================  =================
Trial tree at SS           SRAM on a leaf     SRAM on a buffer
=========================  =================  =================
Insertion delay (ps)       361.1              301.7
Register skew (ps)         77.1               17.7
=========================  =================  =================

Placement met the clock (+14.0 ps at SS), the chains came out at 651 and 652 flops, and the SLVT share
was 19.1%. ``signoff run --early`` on a scratch configuration then showed that every port needs a
``[[timing.port]]`` entry in each mode where the SDC gives it a delay, driver or load; the limits give
none for the scan ports and ``rst_n`` in the functional mode.
