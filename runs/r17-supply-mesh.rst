r17 to r19: the supply mesh against static drop, and the layout of the current RTL
==================================================================================

Sign-off on the layout of the RTL before the reset and result-output fixes
missed the static drop limit of 3% on both rails, at the macros::

    fail drop/VDD: 3.2814 % (at most 3), 23 mV at u_res_ram.u_macro (243.604, 12.96)
    fail drop/VSS: 3.1353 % (at most 3), 21.9 mV at u_cur_bank_0.u_macro (61.96, 97.68)
    note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 12 pin shapes on M9

We tried two changes to the M8 and M9 mesh, whose straps are the block's
supply pins. Halving the pitch of both layers (r17) added via stacks down to
M7 and left one global-routing overflow at the lanes' path-A crowding near
the die centre, with 42.8 ps of setup lost after the tree's repair. Widening
M8 to 2.0 um and halving the pitch of M9 alone (r19) left 16 overflows. The
mesh is therefore back at 1.6 um straps on a 21.6 um pitch, and the drop
stays open. The next attempt should add straps on M5 and M6 over the macro
columns, where the drop peaks, rather than on M8 and M9.

r18 is the layout of the current RTL (commit 6285b97) with the mesh of r16:

=========================================  ============  ==============
Figure                                     r16           r18
=========================================  ============  ==============
WNS after the tree's repair, SS (ps)       +1.0          +0.1
Overflow after repair                      0             0
Extracted WNS, SS / FF (ps)                +5.3          +14.7 / +146.3
Extracted hold, SS / FF (ps)               +18.8 / +4.2  +18.9 / +5.3
Router markers                             0             0
=========================================  ============  ==============

The drop was not measured on r17 or r19, since neither routed.

The drop maps show the worst points at the macros' own supply pins: the
result queue at the southeast corner (23 mV), beyond the last VDD strap of M9,
and the current-MB and window banks in the west columns (13 to 20 mV). r20
widened only the M5 straps of the macro grid, from 0.12 to 0.312 um, and
global routing again ended with two overflows at the lanes' path-A crowding.
Every grid change so far has tipped that spot over, so the crowding comes
first: each lane should take its own copy of the broadcast bits, so that
placement no longer pulls the four path-A units together. The drop stays on
the pending list until then.
