Hoolock-FME integration notes
=============================

Hoolock-FME is delivered as one flat hard macro for the encoder top. These
notes say what the top must provide and what it gets. The port behaviour is
in the interface specification, and the arithmetic in the specification.

Placement and pins
------------------

- The macro is a rectangle about 1.6 times as wide as it is tall. The
  outline and pin positions are in the hand-off LEF.
- ``clk`` and ``rst_n`` sit at the southwest corner, toward the chip's
  clock spine.
- The window-fill (``win_``) and current-MB (``mb_``) pins are on the west
  edge, toward the frame-store DMA.
- The command pins (``cmd_``) are on the south edge.
- The result pins (``res_``) are on the east edge. Mode decision should be
  placed against that edge, since the result budget assumes it is adjacent.
- The scan pins are on the north edge.
- Signals use M1 to M7 inside the macro. M8 and M9 carry the supply mesh,
  whose straps are the macro's supply pins. The top connects to them from
  above and must not route signals over the macro on M8 or M9.

Clock and budgets
-----------------

The macro is timed with ``core_clk`` at 673.4 ps (1.485 GHz) in functional
mode and 10 ns in scan shift. Port budgets count from the mean clock
arrival at the macro's port registers.

===============  ===========================  ===========================
interface        delay outside the macro      note
===============  ===========================  ===========================
``win_``         370 ps in and out            DMA across the die
``mb_``          300 ps in and out
``cmd_``         270 ps in and out
``res_``         240 ps in and out            mode decision adjacent
``rst_n``        bounded by one period        synchronized inside
scan             30% of 10 ns in shift
===============  ===========================  ===========================

The clock insertion delay inside the macro is at most 380 ps and its skew at
most 60 ps, so the top can balance the macro with mode decision on the same
spine. The hand-off timing views give the figures of the built tree.

Reset and test
--------------

``rst_n`` is asynchronous and active low, and is synchronized inside. The
macro is held in reset from the fourth clock edge after ``rst_n`` falls to
the fourth after it rises, and needs a running clock for both. In scan test
``test_mode`` high takes ``rst_n`` past the synchronizer and ``scan_en``
high shifts the 16 chains from ``scan_in`` to ``scan_out``. In functional
operation both must be held low.

Encoder rules
-------------

The encoder must keep the rules of the interface specification (section
Rules for the encoder): stream correspondence by order, statistics before
luma of a field's first MB, the result gate on field F + 2, and the 64-cycle
spacing of a field's first and last statistics beats. A broken rule can
stop the engine, and only a reset recovers it.

Hand-off views
--------------

``make handoff`` writes the hand-off views into ``build/handoff/`` from
one routed database: the GDS, the LEF abstract, a Liberty timing view and
the SPEF of each corner (slow, typical and fast, each written in a session
of its own, since a session with several corners loaded gives the fast view
the slow clock-to-output), the final netlist and the SDC of each mode. The
timing views are written from a copy of the functional SDC without the clock
port's driving cell, which would otherwise be counted into every arc. The
README states from which run and commit the views come, and whether that
run was signed off.
