t04: the top's setup, its clock balance, its drop and its slews
================================================================

The runs t04a to t04f lay out the top ``hoolock_fme12`` again on the quad q06 and the RTL of t03o. t04a,
t04c and t04f are layouts that the checkout builds (``make LEVEL=hoolock_fme12 route gds picture``, 8
threads): t04a on the flow of commit fe7cb29 without the ECO's slew round, t04c on commit 6d4de6f, and t04f
on commit 462f42f, the layout of the checkout. The trials t04b, t04d and t04e ran in a copy of the checkout
that differed only in the settings named below. Each figure comes from the named run's flow logs unless a
sign-off run is named.

Causes
------

The sign-off run of t03o missed setup by 35.4 ps at SS on 137 endpoints. Read by endpoint in a timing session
on its SPEF, they fell into four groups.

- The compare unit's record gates. Repair had sized 275 of the top's clock gates up to the kit's DC gates
  (ICGx4DC to ICGx8DC), whose enable setup at SS is 58 to 114 ps, against 34 to 68 ps for the plain ICGx1
  to ICGx5. A gate is clocked about 80 ps before its registers, so the enable of ``g_record[25]`` had 461
  ps after 119 ps of setup (ICGx5p33DC_ASAP7_75t_R) and took 496 ps.
- The bests from those records into ``u_quad_1`` (29 endpoints) and the patches into ``u_quad_0``. The
  tree had hung the quads' clock pins at 148.2 ps by the placement estimate, and sign-off put them at
  119.3 ps, so that their registers came 29 ps before the top's in flat timing. The estimate's excess lay
  on the 196 um wire from the root buffer to the quads' own buffer, whose slew it put at 126 ps.
- The weight file's lookup into the scheduler, a 213 um path from the statistics region to the channel
  (one endpoint). No change was aimed at it.
- The top's own drop on VSS (16.4 mV, 2.34%) peaked at one clock buffer at the east end of its row beside
  the statistics table, 3.6 um past the last M5 strap of VSS, while the VDD strap stood 1 um from that end.
  Everywhere else the drop stayed under 9.8 mV.

Fixes
-----

- The top keeps to the plain clock gates (``dont_use`` of ``ICGx*DC_ASAP7*`` in the top's settings).
- The quads' hanging takes 0.13 ps for each um of the wire from the root net's driver to the quads' buffer
  off the estimated arrival at their pins, and adds delay buffers while each brings the quads nearer the
  registers' mean. On t04a the script chose a tree net 85.9 um away, which put the quads' registers 0.7 ps
  after the top's mean by the corrected estimate and no delay buffer.
- The top's grid adds an M5 strap of a supply within 1.35 um of each row end beside an SRAM where its last
  strap stood further (20 straps on t04a).
- The repair on the routed design gets a second round. Nets that its new routes left over their slew limit
  have their drivers made at least twice as strong, and only those nets are routed again. A plain
  ``repair_design`` in that place (a first t04c) buffered 743 wires that met their limits, added 1,234
  cells and left 437 router markers and -166.1 ps.

Results
-------

=============================  ========================  ========================  ========================
figure                         t03o                      t04c                      t04f
=============================  ========================  ========================  ========================
tree, repaired, SS setup       -112.6 ps (rst_n bound)   +11.4 ps                  +11.4 ps
global route, repaired         -106.2 ps                 -42.8 ps                  -42.8 ps
overflow, first / after hold   1,579 / 2,487             2,989 / 2,402             2,989 / 2,402
routed repair                  62 resized, 68 buffers    129 cells added, 1        130 cells added, 1,018
                                                         driver made stronger      nets routed again
extracted (flow), SS setup     -41.3 ps                  +9.8 ps                   +11.1 ps
extracted (flow), FF hold      +7.0 ps                   +9.2 ps                   +9.2 ps
router markers                 0                         0                         0
clock insertion SS/TT/FF       329.2 / 262.8 / 227.9 ps  312.4 / 245.9 / 210.8 ps  312.6 / 245.9 / 210.8 ps
clock skew SS/TT/FF            39.0 / 34.1 / 33.7 ps     44.7 / 38.4 / 36.0 ps     45.0 / 38.4 / 36.0 ps
quads' clk pin (SS, flow)      not reported              144.8 ps, registers'      144.8 ps, registers'
                                                         mean 291.2 ps             mean 291.3 ps
top SLVT share                 13.3%                     12.1%                     12.2%
=============================  ========================  ========================  ========================

t04f differs from t04c only in the repair on the routed design, which keeps 16 ps of setup in hand where it
kept 10 (section Flat timing and the ports below).

The tree's repair now ends positive, and so does the rst_n bound that read -112.6 ps on t03o (+107.8 ps
after routing). Global routing still reads -42.8 ps, on the candidate generator's item register through a
wire detoured round the channel's congestion and on the record gates' enables, since only hold is
repaired there (t03p1). The repair on the routed design closes it.

On t04a (the same layout before the slew round), flat timing over both levels on the flow's extraction of
the top and the quad's sign-off SPEF read +2.22 ps setup at SS in the functional mode, +37.15 ps into
``u_quad_0`` and +16.64 ps into ``u_quad_1``, with the quads' registers centred at 301.3 ps against the
top's 291.2 ps, an insertion of 312.41 ps and a skew of 44.73 ps over all 39,464 sinks. A sign-off run of
its timing alone (``--only parasitics,slack,clocks,electrical``) read setup +3.3 ps at SS and failed the
electrical check on three pins over their slew limit (393 and 383 ps against 320), all on one net driven by
the decoder flop ``g_entry[1].g_ref[1].beat_q[25]``. The slew round of t04c made that flop SDFHx2.

Flat timing and the ports
-------------------------

The whole sign-off run of t04c (``signoff run signoff/hoolock_fme12.toml -j 4 --record``, 44 minutes) gave
SIGNOFF OPEN with the die-area goal alone open: setup +5.0 ps at SS, hold +8.8 ps at FF, the drop 1.14% on
VDD and 0.91% on VSS. Flat timing over both levels on both sign-off SPEFs then read -0.80 ps at SS in the
functional mode, on the window-fill input ``win_tdata[12]`` into its skid register, where the top alone met
by +5.0 ps. Flat timing refers the port budgets to the mean arrival over all 39,464 sinks, 319.63 ps there,
and the quads' registers, centred 11 ps after the top's (305.2 against 294.0 ps), move it 5.3 ps later than
the top's own reference. t04f keeps 16 ps in hand in the repair on the routed design: its timing alone in
sign-off (``--only parasitics,slack,clocks,electrical``) read +14.2 ps, and flat timing at SS on that SPEF
+8.48 ps, with an insertion of 317.35 ps and a skew of 48.00 ps.

The quads came out 11 ps late because the excess of the placement estimate is not linear in the wire's
length. On t04c the hanging took 11.2 ps off for the 85.9 um wire, and the estimate without that would have
been within 1 ps of the flat timing. The setting stands, since it is what keeps the tree from hanging the
quads on the root net, 25 ps early, and the lateness costs the paths out of the quads (+106 and +175 ps
there) nothing that they need.

Congestion trials
-----------------

Each trial changed t04a's floorplan as named and ran to global route (t04e to the routed design).

=====  ===========================================================  =========================
run    change                                                       overflow, first / after
=====  ===========================================================  =========================
t04a   none                                                         2,989 / 2,402
t04b   cells at most 40% over 16 um west of the quads, 24 um        1,989 / 2,019
       beyond the channel's edges; decoder region 6 um short of
       the quads' east edge
t04d   as t04b at 20% over 24 um, decoder region to the east edge   8,009 / 8,143
t04e   as t04b, decoder region to the east edge                     5,293 / 5,224
=====  ===========================================================  =========================

On t04a 87.5% of the overflow lay at the channel's west mouth (x 112 to 130 um, y 75 to 120 um), 68.5%
of its nets ending at the quads' broadcast pins, and 12.3% at the channel's east end beside the decoder's
region (``runs/t04-congestion-t04c.png``; global routing is the same in t04a and t04c). t04b moved the
west spot's core 3 um west and cut it to 1,461, while the decoder's spot followed its region west and rose
to 458. With the decoder back at the edge (t04e) the first route gave 5,293: the same settings moved the
total by more than the change did, so none of these was taken. The overflow stays listed, and detailed
routing leaves no marker.

Not run in this record: a whole sign-off run of t04a or of the trials. The whole sign-off run of t04f has
its own record.
