tile-r7: useful skew at the clock gates, padded clock buffers, stronger output buffers
======================================================================================

Commits 0b12395 to c8b0a4d, 8 threads throughout. Each change answers one of tile-r6's
sign-off misses:

============================================ ==================================
Change                                       tile-r6 miss
============================================ ==================================
a BUFx4 ahead of a clock gate whose          slack: -18.6 ps into stage-2
registers keep less than the 12 ps margin    output registers behind a gate
on their inputs and the margin plus 35 ps    that arrives early
on their outputs, at the tree and at global
route (useful skew)
setup margin 12 ps instead of 5              setup fell 13.7 ps from global
                                             route to extracted
output ports driven by BUFx4f (LVT) instead  slack: link outputs -12.8 ps, the
of the default BUFx2 (RVT)                   BUFx2 alone 44.8 ps
far clock sinks buffered per side of their   clocks: 73.2 ps at one pin
leaf driver
six free sites beside each BUFx24, BUFx16f   ir: 0.511% under a BUFx24 that
and BUFx12f of the tree                      abuts another large clock buffer
repair_design with 15% slew and 10%          electrical: one enable at 320.9 ps
capacitance margin
============================================ ==================================

Trials
------

Two trials were judged at global route and stopped there.

The first built the tree's upper levels and delay buffers of BUFx16f and
BUFx12f, to draw less current than BUFx24, and delayed every gate whose
registers arrived more than 10 ps before the ungated registers' mean. The
smaller tree put the gated registers about 30 ps after the ungated ones, so
the balancing had little to do, and setup at global route fell to -14.0 ps
(TNS -79.3 ps), on link inputs such as ``long_out_ret[151]`` that ungated
registers capture against the port budgets' reference register (a gated
register at the mean arrival).

The second went back to the BUFx24 root. The balancing inserted 82 buffers
in three rounds and left no gate more than 11.4 ps early, but the gated
registers then set the mean, the reference register moved later, and the
same link inputs read -15.2 ps at global route (TNS -72.4 ps), with hold at
-7.7 ps::

  long_out_ret[151] -> input1189 (BUFx12f) -> AND2x4 -> stage1_return_nack[5]/D
  reference clock 341.6 ps (gated), capture clock 285.0 ps (ungated)      -11.0 ps

Delaying a gate only where its own paths ask for it leaves the reference
where it was. The run below does that.

=========================== ========== ========== ========== ==========
Global route                tile-r6    trial 1    trial 2    tile-r7
=========================== ========== ========== ========== ==========
setup WNS (SS)              -4.95 ps   -14.04 ps  -15.20 ps  0 (met)
setup TNS                   -14.4 ps   -79.3 ps   -72.4 ps   0
hold WNS (FF)               +5.1 ps    +5.61 ps   -7.72 ps   +4.85 ps
clock-gate buffers          none       10         82         19 + 13
hold cells, tree + route    3,287+232  n/a        2,865+114  3,261+910
=========================== ========== ========== ========== ==========

The useful-skew step buffered 11 gates in its first round at the tree and 8
in its second, all of them output registers of the request switches, whose
outputs kept 290 to 760 ps, and 13 more at global route. Repair at global
route ended at +6.6 ps against its 12 ps margin, and the 910 hold cells at
global route are the price of the later capture clocks.

That first build's detailed route was stopped by the kernel for want of
memory beside the top's route. The tile's index assertion then changed
(5d6b4f7), which ran synthesis again, and the second build of the same flow
read -8.13 ps (TNS -24.7 ps) and hold +3.59 ps at global route, on the same
link inputs as the trials. The gap between the two builds is the
placement's noise on paths that sit at the margin. Buffering single
ungated registers too, on the same terms but only where their inputs miss
outright (c8b0a4d, 30 buffers at the tree and 76 at global route), gave
-10.37 ps, TNS -13.3 ps and hold +7.44 ps in a third build. Its worst
endpoint is a nack register (``stage1_return_nack``) fed from
``long_out_ret`` through an AND2x4, whose own outputs leave no room to
delay its clock.

A trial that removed the input buffers of failing link inputs did not help:
the SDC's driving cell (BUFx2 of RVT) then drove 11 fF of the tile's wire at
90 ps of slew, and the worst path lost 10 ps while another gained 10.

================= ============= ============= =============
Global route      first build   second build  third build
================= ============= ============= =============
setup WNS (SS)    0 (met)       -8.13 ps      -10.37 ps
setup TNS         0             -24.7 ps      -13.3 ps
hold WNS (FF)     +4.85 ps      +3.59 ps      +7.44 ps
skew buffers      19 + 13       19 + 12       30 + 76
================= ============= ============= =============

The third build is routed below.

Detailed route and sign-off
---------------------------

The third build's detailed route ended clean after its iterations
(20,419, 3,954, 3,643 and on to 0 violations) in 58 minutes. Sign-off (full
run, ``-j 5``, ``--record``, at c8b0a4d): SIGNOFF FAIL, 22 checks passed.

============ ======= ========================================= ==============
Check        Verdict tile-r7                                   tile-r6
============ ======= ========================================= ==============
slack        open    setup -5.1 ps at 10 endpoints             -18.6 ps (34),
                     (``long_out_ret`` into nack and return    outputs -12.8
                     registers), outputs met; hold +4.1 ps     ps; hold +2.4
clocks       open    port skew 76.9 ps at SS at 228 of 7,292   clock slew
                     port registers (limit 47.15); clock slew  73.2 ps at one
                     39.7 ps (limit 60)                        pin
ir           pass    0.408% at 35.01 mW (limit 0.5%); the run  0.511% at
                     failed only on the stale pending row      34.04 mW
electrical   open    slew 338.7 ps at 3 pins at SS (scan       320.9 ps at
                     inputs and one return register's input)   one enable
others       pass    routing, drc, lvs, equiv, gatesim,        the same
                     coverage, mutants, power and the rest
============ ======= ========================================= ==============

The port-skew miss is the useful-skew step's own doing: it delays the gates
of output registers that drive the bank and link ports by up to two BUFx4
(about 70 ps), and it does not weigh the port-skew bound. The next build
keeps port registers within that bound.

Threshold-voltage ECO
---------------------

The last setup miss was mended on the routed database by a scripted stage
(``flow/tile/vt_eco.tcl``, make's ``tile-vt``) that swaps cells to their SLVT
twins, which have the same outline and pins, so that no wire moves. It
swaps every cell on the paths within 2 ps of a miss, the capture register
included, and the drivers of slew violators, in rounds until nothing is
left to swap; then it puts the clock leaf of a register that still misses
on RVT where that raises the worst setup slack without lowering the worst
hold slack; then it puts back any swap that sits on a hold path under 1 ps.

================================ =========== ===========
Flow's own timing, extracted     before      after
================================ =========== ===========
setup WNS (SS)                   -5.96 ps    +3.08 ps
hold WNS (FF)                    -2.92 ps    -2.12 ps
cells swapped                                231 to SLVT, 1 clock leaf to RVT
================================ =========== ===========

The flow's hold figure counts from its own reference register and reads a
few picoseconds below sign-off's, which passed hold before the ECO. The
flow saw none of the three slew violators that sign-off reported; they were
gone after the ECO all the same, since swapped cells drive them.

The first attempt wrote the database of the session that had extracted the
parasitics, and sign-off's LVS found 9 wires of the database missing from
the GDS on M2: extraction merges the router's short stubs. The ECO now
writes its swaps to a list, and a second session applies them to the routed
database as the router left it.

Sign-off after the ECO (full run, ``-j 10``, ``--record``, at 475e46a):
SIGNOFF OPEN, 25 checks passed, with port skew the one open item.

================== ============ ============
Sign-off figure    before ECO   after ECO
================== ============ ============
setup (SS)         -5.1 ps      +0.4 ps
hold               +4.1 ps      +2.0 ps
slew               338.7 ps     pass
port skew (SS)     76.9 ps      78.1 ps
IR drop            0.408%       0.408% at 35.19 mW
SLVT cells         0            231 (0.64% of area)
================== ============ ============

The targets script reads 56.0% final utilization, 4.50:1, 0.64% SLVT area
and 0.510% IR drop at 1.25 times the workload, all within their targets.
Scan shift passes on the 4 chains.

.. image:: tile-r7.png
