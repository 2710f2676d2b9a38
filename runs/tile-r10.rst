tile-r10: the tile with the token
=================================

tile-r10 is the tile built from the token RTL (4666129) with tile-r9's flow,
synthesis to GDS at 8 threads. The outline follows the
scan netlist's area at 48%:

=============================== ============== ==============
Figure                          tile-r9        tile-r10
=============================== ============== ==============
synthesized cells               45,813         46,872
flip-flops                      11,277         11,408
outline                         268.1 x 59.4   270.0 x 60.2
                                um (15,923     um (16,257
                                um2), 4.51:1   um2), 4.48:1
setup / hold at placement (SS,  -1.5 ps / n/a  -6.1 / -47.8 ps
FF)
setup at global route           -5.84 ps       -18.6 ps
detailed route                  24,319, 4,608, 24,859, 4,955,
                                3,909, 239, 7, 4,221, 235, 9,
                                1, 1, 0 (79    3, 3, 0 (2 h
                                min)           59 min, 21.0
                                               GB, beside
                                               bench and
                                               mutant runs)
setup / hold, routed and        n/a            -33.9 / +2.4
extracted, before the ECO                      ps
after the threshold-voltage     +8.6 / +2.2 ps -9.4 / +2.4 ps
ECO (its own session)           (92 cells)     (80 cells, one
                                               clock leaf to
                                               RVT)
=============================== ============== ==============

The first placement of the token RTL (before 4666129) read -12.4 ps at
placement, on the path from the long links' nack registers through the token
multiplexer to the issue register, and -90.8 ps after the tree at the issue
clock gate's enable, whose clock pin sits 234 ps earlier than its flops. The
run was stopped after the tree, the token's issue terms were taken from
registers and the gate's enable from held entries out of flight, and the run
started again from synthesis.

At global route the worst paths are the long links' return inputs to the
stage-1 nack registers (``long_out_ret[151]`` to ``stage1_return_nack[5]``,
-27.7 ps), whose budget is fixed by the port's 775 ps input delay. The same
registers launch the nack into the core ports' issue choice, which has
+12.1 to +15.5 ps. The loop through these registers is about 12 ps short in
all, so no clock skew closes both halves. About 550 ps of the 825 ps after
the nack register is the core port's issue choice, in which the nack selects
between entries. Splitting that choice on the nack (computing it for both
values and selecting at the end) would take most of the core port's delay off
the nack and leave the skew free to close the input side.

Routed and extracted, the same input path sets the worst setup slack. The
threshold-voltage ECO takes it from -33.9 to -19.1 ps with 80 cells to SLVT,
and slowing the capture register's clock leaf (``clkbuf_leaf_125_clk_regs``
to RVT) to -9.4 ps, with hold at +2.4 ps::

  long_out_ret[151] (in)                    1122.3
  input1190/Y (BUFx12f_ASAP7_75t_SL)        1145.9
  _724_/Y (AND2x4_ASAP7_75t_SL)             1165.4
  stage1_return_nack[5]$_SDFF_PN0_/D        1165.5 arrival
  clock network delay (capture)              261.1 (launch reference 310.5)
  slack                                       -9.4

Both cells of the path are SLVT already, so no further swap helps. The final
stage's extraction of the same database reads setup -2.1 ps at this one
endpoint (``stage1_return_nack[5]``; the next is +2.9 ps) and hold +1.2 ps
at FF::

  long_out_ret[151] (input)  stage1_return_nack[5]$_SDFF_PN0_/D  -2.14
  g_switch[0].u_stage2/g_output[3].u_output_reg/addr_q[4]  short_out_req[110]  2.93

Sign-off, without the function checks
-------------------------------------

Sign-off ran on the final database with every check but the function checks
(run icn_tile_r10, ``--only`` all but bench, coverage, mutants and gatesim,
which function_r12 covers on the RTL and which were not run on the netlist).
It was stopped unfinished in its clocks and goals checks when the time for
runs ran out, so it wrote no verdict. What it reported:

=========================== ================================================
Check                       Result
=========================== ================================================
lock, size, design,         pass
structure, placement, grid,
equiv, rtl, parasitics,
electrical, corners
routing, DRC, LVS           pass
slack                       setup -7.6 ps at SS in ``func``, at 2 of 22,948
                            endpoints (-9.4 ps in all), on
                            ``long_out_ret[151]`` to
                            ``stage1_return_nack[5]``; every other corner,
                            mode and hold check passes
power                       42.80 mW at TT in the workload run's window
                            (385.2 to 2,271.2 ns); 35.93 mW on tile-r9e,
                            averaged over its whole run
IR drop at the workload     VDD 0.48%, VSS 0.54% against the tile's 0.5%
                            share (VSS fails at an issue clock gate's
                            buffer, ``clkbuf_3_3__f_g_core[3]...``); 0.60%
                            and 0.68% at 1.25 times
clocks, goals               not finished
=========================== ================================================

.. image:: tile-r10.png

The routed tile, from the final stage's picture. The fix is the one above: split the core port's issue choice on the
nack, so that the nack register's clock can move later.
