Hoolock-FME integration notes
=============================

Hoolock-FME reaches the encoder top as one hard macro in ASAP7, with one
clock (``core_clk``, 1.485 GHz, 673.4 ps) and twelve SRAMs inside. It takes
window fill and current MB from the west, commands from the south, and
sends results to mode decision on the east. These notes give what the top
must provide and what it gets, for the six-channel build, a flat macro of
252.13 x 158.49 um. The twelve-channel build is a second macro of the same
name (section Which build a set of views belongs to). The port behaviour
is in the interface specification and the arithmetic in the
specification.

Unless a line says otherwise, every figure comes from run r23d (commit
8024629). Timing, power and drop come from the clean sign-off run of that
commit on r23d, which gave SIGNOFF PASS with 28 groups passed and 6 not
applicable. The project's own checks that follow it (scan shift, X after
reset, equivalence of the routed netlist with the RTL, floorplan) pass
too. Pins and straps were read from r23d's routed DEF and the scan chains
from the scan check on its routed netlist. The clock table comes from the
flow's clock report (``flow/clock_report.tcl``) on r23d's routed database
with the flow's extraction, one corner at a time. Release 1.0.1 (commit
6ea4b90, layout r22) is the last release, and these notes no longer
describe its views.

Outline and pins
----------------

The die is 252.13 x 158.49 um (39,959 um2), and the core 249.97 x 156.33 um
inside a 1.08 um margin. Pins sit on the die edge, on M4 on the west and
east edges and on M5 on the south and north edges, each 0.084 x 0.024 um.
Positions below run along the edge from the die's southwest corner (y on
the west and east edges, x on the south and north edges).

===============  =====  =====  ======  ======================  ====================================
interface        pins   edge   layer   span along edge (um)    neighbour
===============  =====  =====  ======  ======================  ====================================
``clk``          1      south  M5      8.988                   chip clock spine
``rst_n``        1      south  M5      8.220                   reset source
``win_``         132    west   M4      21.852 to 142.716       frame-store DMA
``mb_``          68     west   M4      20.028 to 98.556        frame-store DMA
``cmd_``         66     south  M5      212.796 to 219.036      encoder control
``res_``         67     east   M4      26.748 to 45.756        mode decision
``scan_in/out``  32     north  M5      8.412 to 243.756        tester
``scan_en``      1      north  M5      159.228                 tester
``test_mode``    1      north  M5      11.100                  tester
===============  =====  =====  ======  ======================  ====================================

- The clock and the reset enter at the southwest corner, 9 um from the west
  edge, so the spine should end there.
- Bits are not in index order along an edge. The window-fill pins come in
  clusters from 21.9 um to 142.7 um, and the 68 current-MB pins lie among
  them, from 20.0 um to 98.6 um. The LEF abstract gives every pin's
  position.
- The result pins take only 19 um of the east edge, just above the
  result-queue SRAM in the southeast corner, so mode decision should sit
  against the lower east edge.
- Signals use M2 to M7 inside the macro, and M8 and M9 carry the supply
  mesh, whose straps are the supply pins. The LEF abstract blocks M1 to M9
  over the whole die except around the pins, so the top routes no signal
  over the macro.

Clock
-----

One tree serves ``core_clk`` in both modes. A trunk runs from the southwest
pin toward the centre of the lane array. Each SRAM's clock passes a clock
gate in its wrapper, and the tree drives the twelve SRAM clock pins as
sinks along with the registers. The limits are an insertion delay of 380 ps
and a skew of 60 ps at every corner, over all 29,797 sinks (29,785
registers and the 12 SRAM clock pins).

Each sink's arrival below is the midpoint of its early and late arrival,
with the derates of the functional constraints and ``clk`` driven by a
``BUFx4_ASAP7_75t_L``. Insertion is the latest sink and skew the spread
between the earliest and the latest. The northeast columns cover the 340
registers within 20 um of the northeast die corner in x and in y, the far
end from the clock pin. They come from a timing session on r23d's routed
database with the functional constraints and the flow's extraction, one
corner a session.

=======  =========  =====  =====  ===============  ===============  =========  =========
corner   insertion  mean   skew   registers        SRAM clock pins  northeast  northeast
                                                                    mean       latest
=======  =========  =====  =====  ===============  ===============  =========  =========
SS       279.6      269.2  25.8   253.8 to 279.6   257.2 to 272.9   269.6      277.0
TT       217.1      208.9  21.6   195.5 to 217.1   199.7 to 212.5   209.2      215.0
FF       185.0      176.3  21.3   163.7 to 185.0   167.9 to 179.8   176.5      183.0
=======  =========  =====  =====  ===============  ===============  =========  =========

All figures are in ps, on extracted wires. The latest sink at every corner
is a register, and the SRAM clock pins fall inside the registers' range, so
the insertion is 279.6 ps and the skew 25.8 ps at SS, both inside the
limits. The far corner is not late, since its registers arrive 0.2 to
0.4 ps after the mean. Between the earliest early and the latest late
arrival the report gives 66.9 / 50.7 / 45.0 ps at SS / TT / FF.

The sign-off run's own timing of r23d puts the mean register arrival at
273.6, 212.8 and 179.7 ps (SS, TT, FF), 4.4, 3.9 and 3.4 ps later than the
table's mean. Its extraction includes coupling capacitance, and the flow's
extraction for the clock report does not. Its port registers lie within
13.9 ps of that mean at every corner. The port budgets count from this mean,
so mode decision's registers should see the same arrival from the spine as
the macro's mean register, and any difference comes out of the result
budget.

Port budgets
------------

Each interface leaves the top a share of the 673.4 ps period, counted from
the macro's mean register clock arrival. Inputs are budgeted with a
``BUFx2_ASAP7_75t_L`` driving the pin and outputs with a 4 fF load. The
minimum delay outside is 0 for every port. The block meets hold with input
data changing as early as the mean clock arrival, so the top only has to
keep its own launch from changing earlier than that. Setup is taken with
20 ps of uncertainty and hold with 8 ps.

The slack is the worst the block leaves inside at its ports in the sign-off
run on r23d, over the functional mode, setup at SS and hold at FF. It was
read from the run's per-endpoint slacks, over the endpoints whose worst
path starts or ends at a port of the interface.

================  ==============  ==============  ==============  ==============  ==============
interface         outside (ps)    setup in        setup out       hold in         hold out
================  ==============  ==============  ==============  ==============  ==============
``win_``          370             +17.6           +125.5          +13.9           +58.6
``mb_``           300             +64.8           +149.2          +20.1           +79.8
``cmd_``          270             +94.3           +243.9          +26.2           +46.8
``res_``          240             +47.0           +259.4          +32.1           +45.6
``scan_in/out``   202             +205.2          +276.8          +25.5           +32.7
================  ==============  ==============  ==============  ==============  ==============

- The worst input paths of the whole block are window-fill ones
  (``win_tdata[6]`` into the window skid, +17.6 ps of setup at SS, and
  ``win_tdata[29]`` into the skid, +13.9 ps of hold at FF). Every input
  meets a flip-flop at its pin and every output leaves one, so the top can
  count on the whole budget for its own logic and wire.
- ``rst_n`` is asynchronous. Inside the macro it reaches the synchronizer
  within one period (+461.7 ps at SS), and its hold is not checked in
  functional operation.
- ``scan_en`` and ``test_mode`` must be held low in functional operation.
  Their trees are built for a whole period.
- In scan shift every port, the scan ports, ``scan_en`` and ``rst_n``
  included, has 30% of the 10 ns period outside the macro (3.0 ns) in and
  out. ``scan_en`` is timed there as data into every scan flip-flop and
  clock gate. On r23d the worst shift setup at a port is +6.47 ns
  (``scan_en`` into a clock gate's test enable at SS) and the worst hold
  +12.5 ps (``win_tdata[29]`` at FF). The scan ports alone have +6.73 ns in
  and +6.81 ns out in setup at SS, and +24.1 and +33.1 ps in hold at FF.

Power
-----

The supply pins are the straps of the M8 and M9 mesh, every strap 1.6 um
wide. The M8 straps run the full core width (x = 1.08 to 251.05 um) on a
pitch of 21.6 um for each net, VDD and VSS alternating 10.8 um apart. The
M9 straps run the full core height (y = 1.07 to 157.42 um for VDD and to
158.08 um for VSS) in VDD and VSS pairs 3.2 um apart. A pair runs along the
middle of each SRAM column and over the result queue, and the logic between
takes pairs on the 21.6 um mesh pitch, kept clear of those. Neighbouring
pairs therefore lie 11.6 to 24.3 um apart.

=====  =====  ==========  ======  ====================================
net    layer  direction   straps  strap centres (um)
=====  =====  ==========  ======  ====================================
VDD    M9     vertical    13      x = 7.84 to 241.09
VSS    M9     vertical    13      x = 11.04 to 244.29
VDD    M8     horizontal  7       y = 16.88 to 146.48
VSS    M8     horizontal  8       y = 6.08 to 157.28
=====  =====  ==========  ======  ====================================

The workload run (``workload``, functional mode, TT, 15.0 us of traffic)
gives the following, as the sign-off run's power figures report it.

===============  ==========
group            power (mW)
===============  ==========
clock            12.0
sequential       23.2
combinational    11.9
macros           34.6
total            81.7
===============  ==========

Leakage is 1.9 mW of the total. The SRAMs have placeholder views with
typical data only, so the macro figure is an estimate. The power run's
instance table gives the twelve SRAMs 14.6 mW from their views, and the
macro group is 20.0 mW above that, which equals the specification's
estimates (2 mW for each 256 x 64 and 1 mW for each smaller memory). The
activity comes from a run without cell delays, so glitch power is left out.

The static drop is limited to 3% on each rail at the 0.7 V supply. On r23d
it is 1.37% on VDD (9.6 mV, at a clock leaf buffer at x = 71.4, y = 30.0 um)
and 1.55% on VSS (10.9 mV, at a clock buffer at x = 33.7, y = 31.9 um). The analysis holds the
13 M9 straps of each net at ideal supplies, so the drop of the chip grid
down to those straps adds to the block's. Of the 3% the block leaves the top
1.63% on VDD (11.4 mV) and 1.45% on VSS (10.1 mV).

Reset, scan and test
--------------------

``rst_n`` is active low. It passes a two-stage synchronizer and a registered
fan-out, so the registers take their reset values at the fourth rising edge
after ``rst_n`` falls and run again from the fourth rising edge after it
rises. Both need a running clock.

==============================================  ==============================================
port                                            in reset
==============================================  ==============================================
``win_tready``, ``mb_tready``, ``cmd_ready``    low from the fourth edge after ``rst_n`` falls
                                                until the fourth after it rises, then high. A
                                                beat offered in that first cycle is taken at
                                                the fifth edge
``res_valid``, ``res_last``                     low from the fourth edge after ``rst_n`` falls,
                                                and until an MB's results are ready
``res_data``                                    not reset, to be ignored while ``res_valid`` is
                                                low
``win_``, ``mb_`` and ``cmd_`` inputs           beats taken at the first four edges after
                                                ``rst_n`` falls are lost
``rst_n``                                       low at one rising edge of ``clk`` is a reset;
                                                a pulse that covers no rising edge may be
                                                missed
``scan_out``                                    last flip-flop of each chain, unused outside
                                                test
==============================================  ==============================================

A reset clears every queue, context, lambda, forced weight, weight set and
statistics sum, and the results of MBs in flight are lost. After a reset the
encoder must send the configuration packets and the statistics of every
reference field again, since an MB waits for its weights.

The test is full scan with 16 chains, stitched by location from west to
east, each chain from ``scan_in[i]`` to ``scan_out[i]`` on the north edge.
Chains hold 1,861 or 1,862 flip-flops, 29,785 in all, which is every
register. A chain
with parity 1 passes an odd number of inversions, so its ``scan_out`` gives
the complement of the bits shifted in.

=====  ==========  ======  ==================  ===================
chain  flip-flops  parity  ``scan_in`` x (um)  ``scan_out`` x (um)
=====  ==========  ======  ==================  ===================
0      1,862       0       8.412               9.372
1      1,861       1       24.012              25.020
2      1,862       0       39.660              40.620
3      1,861       1       55.260              56.268
4      1,862       0       70.860              71.868
5      1,861       1       86.508              87.516
6      1,862       0       102.108             103.116
7      1,862       0       117.756             118.764
8      1,861       1       133.356             134.364
9      1,862       0       149.004             150.012
10     1,861       1       164.604             165.612
11     1,862       0       180.252             181.260
12     1,861       1       195.852             196.860
13     1,862       0       211.500             212.508
14     1,861       1       227.100             228.108
15     1,862       0       242.748             243.756
=====  ==========  ======  ==================  ===================

The chains were traced from r23d's routed netlist by the project's chain
tracer, and the scan check after the sign-off run shifted every chain in
the simulator and passed. The shift runs at 100 MHz, so one load of 1,862
cycles takes 18.6 us.

- ``scan_en`` high shifts the chains and also holds every clock gate open,
  so every register shifts.
- ``test_mode`` high takes ``rst_n`` around the synchronizer to the reset
  fan-out, so the tester drives reset as data. It must stay high for the
  whole test.
- Both must be low in functional operation. Only the shift mode is
  constrained, and no capture mode is timed.

Encoder rules and throughput
----------------------------

The encoder must keep the rules of the interface specification (section
Rules for the encoder). A broken rule can stop the engine, and only a reset
recovers it. The three that the top's sequencing has to carry are these:

- A field's last statistics beat precedes, on ``mb_``, the last luma beat
  of that field's first MB. Otherwise an MB can wait for weights whose statistics
  are stuck behind its own luma.
- The last statistics beat of field F + 2 of a channel is sent only after
  the results of the last MB of field F of that channel have been received,
  because its weight set replaces that of F.
- A channel whose enabled reference fields are all forced by weight
  override packets needs no statistics, and its MBs never wait. A channel
  with any field not forced needs that field's statistics as above.

Besides these, the n-th descriptor, window set and luma packet belong to
one MB, a field's first and last statistics beats are at least 64 cycles
apart, and channels 12 to 15 are not used.

With 4 lanes an MB takes 14 waves of 64 cycles, 896 cycles, as the
testbench's ``workload`` run measured in the sign-off run on r23d. At
1.485 GHz that is 1.66 million MBs a second. A 1080i60 channel needs
244,800, so the macro carries six channels. Twelve channels need 8 lanes,
which the twelve-channel build has (448 cycles an MB in its ``workload`` run).

The engine's predictions follow the standard's luma interpolation
(GB/T 20090.16, AVS+, clause on luma sample interpolation) at every
position a candidate reaches, and its symmetric backward vectors follow the
standard's derivation of the symmetric mode, including the arithmetic
shift that rounds a negative half-sample tie toward zero. Mode decision can
reuse the winners' vectors directly, and we know of no deviation. The
testbench's ``symmetric``, ``two_b`` and ``fractions`` cases pass in the
sign-off run on r23d. Release 1.0.1 (layout r22) rounds those ties away
from the standard, one quarter sample larger for an odd negative forward
component at a forward distance of 2 and an odd backward distance, and a
reset of one clock edge leaves its engine a wave out of step; its views
should be replaced by these.

Hand-off views
--------------

``make handoff`` writes the hand-off views from one routed database and
its sign-off run, which must have run first: the GDS, the LEF abstract, a
Liberty timing view and the SPEF of each corner (slow, typical and fast),
the final netlist, and the SDC of each mode (``hoolock_fme_func.sdc`` and
``hoolock_fme_shift.sdc``). The SPEF of each corner is the sign-off run's
own extraction, with coupling capacitance and the sign-off via
resistances, and each timing view is written from it. The sign-off run
extracts once for all corners, so the three SPEF files are the same. Each
corner's view is written in a session of its own, since a session with
several corners loaded gives the fast view the slow clock-to-output. The
views come from a copy of the functional SDC without the clock port's
driving cell, which would otherwise be counted into every arc. The SDCs
are written back by the timer on the slow corner's SPEF, with every port
delay resolved to its reference register, so they source no helper file.

Figures in this section come from ``make handoff`` on the clean build of
commit 8024629, whose layout is r23d.

Clock insertion of the timing view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The view's ``max_clock_tree_path`` and ``min_clock_tree_path`` are the
latest and the earliest sink (registers and SRAM clock pins) from an ideal
``clk`` pin, without derates, as tables of the pin's slew. They are not the
mean register arrival that the port budgets count from, and they leave out
the driver of ``clk``, which belongs to the top. The sign-off figures count
a ``BUFx4_ASAP7_75t_L`` driving the pin.

We compare the view with the layout by taking its tables at the slew that
this driver gives, derated as the functional constraints derate (0.95
early, 1.05 late), against the earliest early and latest late sink of the
routed block timed on the same SPEF with that slew on ``clk`` and no
driver. The bound is 2 ps, which covers the linear interpolation between
the table's slew points. The mean register arrival of the same session
with the driver is compared with the sign-off run's mean, within 0.5 ps.

======  ======  ===========  ===========  ===========  ===========  ===========  ========
corner  slew    view late    layout       view early   layout       mean with    sign-off
        (ps)    latest       latest late  earliest     earliest     driver       mean
======  ======  ===========  ===========  ===========  ===========  ===========  ========
SS      44.9    289.69       289.81       224.34       224.41       273.55       273.63
TT      30.6    227.23       227.31       177.15       177.27       212.75       212.84
FF      22.7    195.09       195.17       150.30       150.37       179.68       179.71
======  ======  ===========  ===========  ===========  ===========  ===========  ========

All figures are in ps, and the slew is that of the late edge (the early
edge's is 0.9 to 1.4 ps lower). The driver adds 14.8, 9.5 and 6.2 ps to the
mean register arrival at SS, TT and FF, so a top that drives ``clk`` with a
``BUFx4_ASAP7_75t_L`` sees the block's registers where the sign-off run
puts them. The underated tables at that slew give a latest sink of 275.9,
216.4 and 185.8 ps at SS, TT and FF.

The views of release 1.0 were 10.8 ps early against the latest late sink
at SS (8.3 at TT, 5.7 at FF), because they were timed on the flow's own
extraction. That extraction guesses the resistance of the upper vias and
counts less coupling. The comparison of release 1.0 (within 10% of the
flow's clock report) accepted them, and the one above fails them.

Timing read back at a top
~~~~~~~~~~~~~~~~~~~~~~~~~

For each corner a minimal top (``hoolock_fme_top``, one instance of the
block and its ports wired straight through) is timed with the block as a
cell of that corner's view. The top takes the functional hand-off SDC as
it stands, except that each port delay, which the SDC references to the
register ``u_stats.g_channel[5].sum_q[19]``, is referenced to a virtual
clock whose source latency is that register's early and late arrival in
the flat timing of the corner. The SRAM derates are left out, since the
SRAMs lie inside the view. The flat timing is the routed block on the same
corner's hand-off SPEF with the same SDC. Both report the worst setup and
hold slack of each port group.

The flat timing credits the clock path that an output's launching
register shares with the reference register (clock reconvergence
pessimism removal), which a timing view cannot carry. The outputs are
therefore compared with the flat slack less that credit. The bound is 4 ps.

========  =========  ===========  ===========  ===========  ===========  ======
group     direction  setup top    setup flat   hold top     hold flat    credit
========  =========  ===========  ===========  ===========  ===========  ======
``win_``  in              +17.17       +15.60       +52.50       +54.69    0.00
``win_``  out             +83.13      +111.50       +83.32      +107.42   25.91
``mb_``   in              +63.98       +63.21       +58.42       +59.07    0.00
``mb_``   out            +107.00      +131.55      +131.79      +152.46   22.28
``cmd_``  in              +94.11       +92.40       +68.31       +70.52    0.00
``cmd_``  out            +201.65      +216.05       +66.32       +76.63   11.99
``res_``  in              +47.20       +45.45       +90.08       +92.26    0.00
``res_``  out            +217.08      +231.48       +61.81       +72.14   11.99
========  =========  ===========  ===========  ===========  ===========  ======

The table gives the SS figures in ps. The read-back passes at all three
corners, and the largest difference after the credit is 2.61 ps.
The top sees the outputs up to 25.9 ps (SS) more pessimistically than the
sign-off timing, which is the credit. ``make handoff`` also times the SS
top with the FF view, and that comparison must fail (16 of 16 checks are
off by 13 to 190 ps).

Abstract read back at a top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second minimal top (303.97 x 210.33 um) places the LEF abstract with a
25.92 um margin, which is a whole number of every track pitch, the row
height and the site width, so that the block's pins stay on the top's
tracks. It wires the pin nearest the middle of each edge (``win_tdata[46]``
west, ``res_last`` east, ``cmd_data[29]`` south, ``scan_in[8]`` north)
through a buffer to a port, and routes them on M2 to M7. Its supply grid
runs straps on the Pad layer over the die, which drop vias onto the
block's M9 straps, because the block's M8 and M9 straps lie inside its
blockage and cannot be reached from the side. The router leaves no marker
and every pin has access, all eight nets are connected, and both supply
grids are one piece with 13 of the block's M9 straps touched for each net.

The abstract of release 1.0 failed this. It cut each pin out of the
blockage with the minimum spacing (24 nm on M4 and M5), but the router
takes the blockage as wide metal, which needs 72 nm, so four pins had no
access point and six spacing markers were left. The abstract now cuts the
pins out at the wide-metal spacing. A copy of the abstract with the west
edge's pins moved 1 um into the blockage must fail the read-back, and
does.

Other checks of the views
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_views.py`` also compares the LEF's size, supply straps and
369 signal pins with the DEF, checks that its blockage is open only around
the pins, and checks the Liberty pins and arcs against the netlist at each
corner. The sign-off report must name the same DEF, by its checksum.

The functional SDC references every port delay to the register clock pin
``u_stats.g_channel[5].sum_q[19]$_DFF_P_/CLK`` and the shift SDC to
``g_lane[2].u_lane.u_path_a.taps_1[97]$_DFF_P_/CLK``. The functional
reference arrives at 273.55 ps at SS (midway between early and late), the
same as the mean register arrival. The SDCs of release 1.0 had chosen their
reference before the wires were read, 3.6 ps before the mean at SS.

Which build a set of views belongs to
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both builds hand off a macro named ``hoolock_fme`` with the same ports, so
their views carry the same file and cell names (``hoolock_fme.gds``,
``hoolock_fme.lef``, ``hoolock_fme_ss.lib`` and so on). The six-channel
views come from ``make handoff`` of the flat build, from its routed
database in ``build/flow`` and its sign-off run. The twelve-channel views
will come from the level ``hoolock_fme12``, whose database is in
``build/hoolock_fme12/flow``. Its GDS will have the two quads merged in, and
its netlist will take the module ``hoolock_lane_quad`` from the quad's own
netlist.

==================  ======================================  ==========================================
view                six-channel build                       twelve-channel build
==================  ======================================  ==========================================
folder              the flat build's (``build/flow``)        the level's (``build/hoolock_fme12``)
LEF and DEF size    252.13 x 158.49 um                      larger, set by the level's floorplan
netlist             one module, with the lanes' cells       instances ``u_quad_0`` and ``u_quad_1`` of
                    under ``g_lane[0].u_lane`` to           ``hoolock_lane_quad``, and that module
                    ``g_lane[3].u_lane``
GDS                 no structure of the quad                the quad's structures, merged from its GDS
sign-off report     ``name`` is ``hoolock_fme``             ``name`` is ``hoolock_fme12``
==================  ======================================  ==========================================

The ``top`` of both sign-off reports is ``hoolock_fme``. The timing views
of the two builds have the same cell and pins and differ only in their
figures, so a set of views should be kept and handed on under a folder that
names its build. The netlist and the die size are the quickest checks.

What these figures leave out
----------------------------

- The block's timing uses the sign-off extraction or the flow's, never the
  top's wires. The SRAM paths rest on typical-only views with a 10% derate,
  and the SRAM power on the views and the specification's estimates.
- The chip grid's drop and the top's clock tree were not analysed. The
  clock report's extraction holds no coupling capacitance (its logs count
  none), while the sign-off extraction and the hand-off SPEF include it.
  The northeast column comes from a session with the same extraction.
- No capture mode of the scan test was timed, and the equivalence check
  compares the routed netlist with the RTL only with ``scan_en`` and
  ``test_mode`` low.
- The read-backs use minimal tops with no wires of their own. The timing
  read-back drives the block's pins with the constraints' driving cells as
  lumped loads, and the abstract read-back checks routing and access, not
  the top's timing or its density rules on the Pad layer.
