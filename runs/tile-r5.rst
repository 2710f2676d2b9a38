tile-r5: cluster inputs held for the top, scan-input buffers, denser M6 straps
==============================================================================

Three changes over tile-r4, each from a report of tile-r4 or top-r4:

- The cluster inputs (core requests and bank read data) are held 50 ps past
  the mean clock arrival (``cluster_min`` in the tile's constraints), because
  the top's clock variation took 44 ps of hold at every cluster input in
  top-r4, and the top had only 41.6 ps of setup there to pay for buffers of
  its own.
- Each scan input gets a buffer at its pin in the scan stitch, which
  tile-r4's electrical check missed at ``scan_in[0]``.
- The M6 straps, which are also the tile's supply pins, are at the platform's
  5.4 um pitch instead of 10.8 um. In tile-r4 the drop rose from about
  0.5 mV at each M6 strap to 1.5 to 1.9 mV (mean) midway between them, and
  varied by only 0.15 mV across the M5 strap pitch, so the current's path
  along M5 between M6 straps set most of the 0.63%.

The synthesized netlist and the placement up to the scan stitch are as in
tile-r4. The floorplan check passes with the four chains of 2,525 to 2,528
registers traced through their new input buffers, and the early sign-off
passes on the stitched database.

At the tree, hold repair found 4,927 failing endpoints (tile-r4: 3,907) and
inserted 6,216 buffers (+6.2% of area, against 3,064 and +3.1%). At global
route the worst setup is -31.7 ps (TNS -275.6 ps), against -20.8 ps in
tile-r4. Several of the worst paths now start at cluster inputs: the hold
buffers went onto the input's stem, ahead of the address compare that the
same input feeds, for example::

  core_req_addr[97] -> input405 -> hold12809 -> hold9954 -> hold10123 -> hold10152
    -> XOR2 -> AND4 -> AND4 ... -> g_core[6].u_core_port/issue_word_q[57]/D   -17.6 ps

The first detailed route (10 threads) was stopped by the kernel for want of
memory in its first iteration, while the top's sign-off run, four flat timing
sessions and the top's scan shift simulation shared the machine. A second
attempt on 8 threads was stopped after two iterations to free memory for the
top's sign-off. The third, on 8 threads with only sign-off's routing check
beside it, ended clean after 57 minutes (21,500, 4,073, 3,251 and 224
violations after the first four iterations, 0 at the end).

Extracted, the tile misses setup by 46.2 ps at SS (tile-r4: 30.6 ps). The
worst paths now start at ``tile_id_q``, the register of the tile's index,
and run through the stage-2 route compare and arbitration to the stage-2
output registers::

  tile_id_q[0] -> INVx5 -> u_stage2/XNOR2 (108 ps) -> INVx3 -> AND3 -> OA21
    -> u_arbiter ... -> BUFx6f (fanout 41) -> BUFx2 -> AO221
    -> g_output[2].u_output_reg/wdata_q[20]/D                       -46.2 ps

The index is tied at the top and its register is static after reset, but it
is timed like any other register. Cluster inputs with hold buffers on their
stems follow at -25.4 ps.

Sign-off (full run, ``-j 6``, ``--record``, at 4bd942a):

============ ======= =====================================================
Check        Verdict Figure or cause
============ ======= =====================================================
routing      pass    6 of 6
drc          pass    15,343 markers in 13 rules that stock blocks break
lvs          pass
ir           pass    0.424% at 35.96 mW (tile-r4: 0.651%); its pending row was stale
electrical   pass    the scan inputs' buffers cleared tile-r4's miss; its pending row was stale
slack        open    setup -46.2 ps (63 endpoints), link outputs -3.3 ps; hold +3.5 ps
clocks       open    72.2 ps of clock slew at TT at 3 pins
others       pass    22 checks in all, among them bench, coverage, mutants and gatesim
============ ======= =====================================================

The verdict was SIGNOFF FAIL on the two stale rows, which have been removed,
and on the two open items. The targets script gives 61.3% final utilization
(against 52% within 5 points) and 0.531% of IR drop at 1.25 times the
workload (against 0.625%).

Views for the top were written from the routed tile, one corner a session
and with ``scan_en`` free: mean register clock arrival 249.6 ps at SS and
156.3 ps at FF from the clock pin.

.. image:: tile-r5.png
