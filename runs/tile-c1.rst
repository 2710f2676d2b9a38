tile-c1: first clock tree of the tile, and the clock gates at link inputs
=========================================================================

The first tree (cluster size 20, diameter 30 um, BUFx4 to BUFx12f with a
BUFx24 root) stopped at once on the tree builder's dummy loads::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx4_ASAP7_75t_R.

With ``-dont_use_dummy_load`` it built, but timing repair after the tree left
the tile far from closed::

    final | ... | -141.640 | -7774.1 | -96527.6 | 5553 | g_bank_switch[1].g_stage3_input[3].u_input_reg/u_gate/u_icg/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.
    final | 0 | 2450 | ... | -56.576 | -20958.223 | ...  (hold)

The clock arrivals read from that database at SS were:

========================== ========= ========= =========
Sinks                      Earliest  Median    Latest
========================== ========= ========= =========
144 clock gates (CLK)      190 ps              231 ps
10,109 scan flops          291 ps    314 ps    352 ps
========================== ========= ========= =========

A clock gate's enable is captured about 100 ps before the flops that launch
it. Two trial trees on the same placed database (a larger cluster with
``-balance_levels``, and ICGx5 gates with a tree only on the root net) moved the
figure little (-138 ps and -114 ps). The worst paths run from a link input
straight into a clock gate's enable: the link input registers were gated by
the arriving valid, which the tile receives 775 ps after the clock. No tree
can meet that, so the RTL was changed (commit 039fae3): the registers at link
inputs capture every cycle, and only local inputs and the switches' own
registers keep their gates. The bench passed all 15 items after the change.

The next tree uses clusters of 40 sinks within 60 um and ``-balance_levels``.
The hold repair of about 2,500 buffers on link inputs follows from the
constraint that a link input may change at the mean clock arrival, while flops
behind a gate are clocked up to 40 ps later.

The tree after that change (commit 039fae3, placed at -2.5 ps) still ended
at -111.9 ps, at ``g_switch[0].g_stage2_input[2].u_input_reg/g_gate.u_gate``.
The parameter had been set the wrong way round for the stage-1 return and
stage-2 input registers, so their link inputs kept the gate. Fixed in the
next commit; the stage-2 return and stage-3 input registers were right.
That tree had a setup skew of 192.6 ps and left hold at -26.7 ps after 2,713
buffers.
