tile-r9: the tile with a link stage on its local links and seven replay entries
===============================================================================

tile-r9 is the tile built from the link-stage RTL (0f50105) with tile-r8's
flow, the local link stages placed in the link registers' band along the top
edge (6283316). Synthesis to GDS at 8 threads. The outline follows the scan
netlist's area at 48%, so the tile grew with its cells:

=============================== ============== ==============
Figure                          tile-r8        tile-r9
=============================== ============== ==============
synthesized cells               40,938         45,813
flip-flops                      10,109         11,277
outline                         253.9 x 56.4   268.1 x 59.4 um
                                um, 4.50:1     (15,923 um2),
                                               4.51:1
setup at placement (SS)         n/a            -1.5 ps
useful-skew buffers (tree)      19             85 (22 held
                                               back by the
                                               port-skew
                                               bound)
setup / hold at global route    -5.92 / +6.30  -5.84 / +4.21
                                ps             ps
detailed route                  20,711, 4,095, 24,319, 4,608,
                                3,472, 205, 8, 3,909, 239, 7,
                                0 (53 min)     1, 1, 0 (79 min,
                                               20.6 GB)
cell area, final utilization    7,586 um2,     8,445 um2, 56%
                                55.6%
=============================== ============== ==============

The first detailed route was stopped by the kernel at 60% of its second
iteration, when three other runs had taken the rest of the machine's memory,
and was started again from the same global route.

Sign-off, before and after the ECO
----------------------------------

The threshold-voltage ECO of tile-r8 (margin 2 ps) took the flow's own setup
from -30.5 to +2.0 ps with 14 cells to SLVT and left hold at -3.5 ps. The
complete sign-off run on that database (icn_tile_r9, at 0eeb129) ended SIGNOFF
FAIL with 22 checks passed::

  fail setup/func/SS: -0.005394 ns (at least 0), long_out_ret[37] to
    stage1_return_nack[1]$_SDFF_PN0_/D; 7 of 22686 endpoints miss
  fail hold/func/FF: -0.004094 ns (at least 0),
    g_switch[1].g_stage2_input[2].u_input_reg/tag_q[0]$_DFF_P_/QN to
    g_switch[1].u_stage2/g_output[1].u_output_reg/tag_q[0]$_DFF_P_/D

Sign-off read setup 7.4 ps below the ECO's own session, so the ECO's margin
went to 10 ps, paths that end on output ports were admitted, and its hold step
tries the data path's cells as well as the launch clock's buffers. That run
(tile-r9e) took setup to +8.6 ps in the ECO's session with 92 cells to SLVT,
and sign-off's timing checks (tile_r9e_timing, ``--only
slack,clocks,electrical``) passed setup at every corner and mode. One hold
path was left::

  fail hold/shift/FF: -0.0029 ns (at least 0), scan_in[1] to
    g_core[3].u_core_port/g_entry[3].store_q[44]$_DFF_P_/SI

It starts at an input port, so it has no launch clock to delay, and its
buffer is RVT already. A slowed clock buffer high in the tree
(``clkbuf_3_7_0_clk_regs``) had moved that capture later. The hold step now
tries the data path's cells before the launch clock's, then the capture
clock's cells to SLVT, and no hold swap may lower the worst hold slack below
its value before the swap or the 1 ps floor. On that run (989dc0c) the ECO
read setup +8.5 ps and hold +2.2 ps, with 92 cells to SLVT, three to RVT and
two capture clock cells (a leaf buffer and an entry's clock gate) to SLVT::

  vt eco: g_core\[3\].u_core_port/g_entry\[3\].u_gate/u_icg to ICGx1_ASAP7_75t_SL
    for hold at g_core[3].u_core_port/g_entry[3].store_q[44]$_DFF_P_/SI
    (1.70 to 7.64 ps)

The complete sign-off run on it (icn_tile_r9e) ends SIGNOFF OPEN with 23
checks passed: setup +0.4 ps and hold +2.1 ps, the worst of every corner and
mode, and the open checks (bench, gatesim, coverage, mutants) fail only on
the hot-spot run's rows in ``signoff/pending``. The same ECO is now the
tile's stage 5_3_vt, so ``make tile-gds`` reruns it from the routed
database.

==================================== ============== ==============
Sign-off item                        icn_tile_r9e   tile-r8
                                                    (icn_tile_r8c)
==================================== ============== ==============
setup / hold, worst corner and mode  +0.4 / +2.1 ps +2.5 / +2.9 ps
IR drop at the workload              0.384%         0.400%
power (TT, workload)                 35.93 mW       34.67 mW
port skew                            33.5 ps        42.7 ps
clock slew (TT)                      42.4 ps        51.3 ps
outline goal (die_area_um2, 16,500)  15,923 um2     n/a
routing, DRC, LVS, equivalence       pass           pass
bench, gatesim, coverage, mutants    hot-spot run   pass
                                     fails (see
                                     bench-r9)
==================================== ============== ==============

Scan shift passes on the four chains of the routed netlist (2,817 to 2,820
flops, 5,704 cycles), and the four-state reset check passes on the RTL
(``make xcheck``).
