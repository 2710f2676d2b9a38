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
sessions and the top's scan shift simulation shared the machine. It was
started again on 8 threads and reached 21,500 violations after its first
iteration and 4,073 after its second (tile-r4: 21,091 and 4,016), when it was
stopped to free memory for the top's sign-off, whose first run had been
stopped by the kernel at 29 GB beside it. The tile has not been routed in
this run, and tile-r4 stays the tile that the top uses.
