tile-r6: hold at the pins, floorplan at 48%, two cycles from the index register
==============================================================================

Commit 66433a7, 8 threads throughout. Four changes over tile-r5, each from
one of its reports:

=========================================== ===================================
Change                                      Report of tile-r5 that called for it
=========================================== ===================================
two-cycle setup from ``tile_id_q``, on the  slack: -46.2 ps from the index
RTL's assertion that it never changes out   register through the stage-2
of reset                                    route compare
hold repaired at the pins that need it      slack: -25.4 ps at cluster inputs
(``flow/common/hold.tcl``), with the kit's  behind hold buffers on their stems;
HB delay cells freed for it                 6,216 hold buffers (+6.2% of area)
floorplan at 48% instead of 52%             utilization 61.3% final
clock leaves of 20 sinks within 30 um,      clocks: 72.2 ps of slew at 3 pins
far sinks buffered
=========================================== ===================================

Hold repair
-----------

A first trial kept repair_timing -hold, with ``scan_en`` free as before, and
only freed the HB cells. Its setup guard then read the shift paths' slack
(-643 ps with the enable free), and it put an HB4xp67 driving ten loads,
185 ps at SS, ahead of the address compare of every core port::

  core_req_addr[67] -> input372 -> hold7940 -> hold8538 (HB4xp67, fanout 10, 185.0 ps)
    -> XOR2 -> AND4 -> ... -> g_core[4].u_core_port/issue_word_q[57]/D    -187.0 ps

A second (tile-r6a) ran repair_timing -hold with ``scan_en`` held low, whose
guard then works, and the pin repair below after it. repair_timing left
-59.2 ps of hold where only the compare's stem could take the delay, and
where it did buffer it put up to three HB4xp67 ahead of a data bit's input
buffer (391 ps at SS for about 120 ps of need). Both trials were judged at
global route and stopped in detailed route.

The new repair walks each failing hold path from its start and buffers the
first input pin whose own setup slack pays for the cell, with the shortest of
BUFx2, HB1xp67, HB2xp67 and HB4xp67 that covers the shortfall, two loads a
cell. The compare thus keeps the input's own wire, and the port registers and
the dependency registers behind it take the delay. It inserted 3,287 cells at
the tree (4,664 endpoints within the 8 ps margin, 12 rounds) and 232 at
global route.

=============================== ========== ============ ============ ===========
Global route                    tile-r5    first trial  tile-r6a     tile-r6
=============================== ========== ============ ============ ===========
setup WNS (SS)                  -31.7 ps   -187.0 ps    -9.66 ps     -4.95 ps
setup TNS                       -275.6 ps  -17,481.7 ps -71.1 ps     -14.4 ps
hold WNS (FF)                   n/a        -11.8 ps     +6.0 ps      +5.1 ps
hold cells at the tree          6,216      1,949 HB     +2.9% area   3,287
                                BUFx2                   HB, then 360 mixed
=============================== ========== ============ ============ ===========

Detailed route and sign-off
---------------------------

The die is 253.3 x 56.4 um (4.49:1). Detailed routing ended clean after six
iterations in 66 minutes (20,189, 3,899, 3,392, 183, 1 and 0 violations).
Views for the top were written one corner a session: mean register arrival
251.3 ps at SS, 191.0 at TT and 156.9 at FF.

Sign-off (full run, ``-j 4``, ``--record``, at 66433a7 with the bench of
c29443b): SIGNOFF FAIL, 22 checks passed.

============ ======= =====================================================
Check        Verdict Figure or cause
============ ======= =====================================================
slack        open    setup -18.6 ps (34 endpoints), link outputs -12.8 ps
                     (17); hold +2.4 ps
clocks       open    73.2 ps of clock slew at TT at 1 pin
ir           fail    0.511% on VSS at 34.04 mW (limit 0.5%)
electrical   fail    one clock-gate enable at 320.9 ps of slew (limit 320)
routing,     pass    clean; DRC 15,633 markers in 14 rules that stock
drc, lvs             blocks break
others       pass    equiv, exceptions, constrained, gatesim, coverage,
                     mutants, power and the rest
============ ======= =====================================================

The worst setup path runs from a stage-2 input register's age bits through
the arbiter to an output register on a gated clock, which arrives 65 ps
before the launching register on the ungated branch::

  g_stage2_input[3].u_input_reg/age_q[3] (clock 318.8 ps) -> ... -> u_arbiter
    -> AND2x4 (fanout 33) -> BUFx5 (fanout 36) -> AO221
    -> g_output[0].u_output_reg/route_q[1] (clock 254.2 ps)              -18.6 ps

The link outputs miss the 140 ps budget from clock to pin (flop, inverter
and output buffer) by up to 12.8 ps. The one slow clock pin hangs on a
far-sink buffer: the stage groups a leaf's far sinks under one buffer at
their centre even where they lie on both sides of the leaf's driver. The
drop on VSS peaks under a BUFx24 of the clock tree at (68.2, 21.1) um; the
tile-r5 run read 0.424% at 35.96 mW.

The targets script gives 55.1% final utilization (52% within 5 points:
met, tile-r5 61.3%), 4.49:1, no SLVT cells, and 0.639% of IR drop at 1.25
times the workload (against 0.625%).

ECO attempt
-----------

The ECO stage, with hold repaired as above, went through its edits on the
extracted tile (1 slew buffer, 38 cells resized, 11 hold cells; setup +1.1 ps
and hold +4.1 ps before routing, 159 cells changed, 375 nets to route again),
but its detailed route reported 708,010 violations at 30% of the first pass
with 20 GB in use and was stopped, as on tile-r2. It stays out of the chain.

.. image:: tile-r6.png
