Interface
=========

Heathfield-ICN connects 64 cores to 64 word-interleaved SRAM banks through a
three-stage butterfly of radix-4 switches. The block has a main clock ``clk``,
an APB clock ``pclk``, their resets ``rst_n`` and ``presetn``, 64 core ports,
64 bank ports, one APB3 port and the scan pins. This page gives what is seen at
the ports and in the registers. The pipeline behind it is described in the
specification.

Every core and bank port signal is a packed vector indexed by core or bank.
Core ``i`` uses ``core_req_addr[16*i +: 16]``, bank ``b`` uses
``bank_req_addr[10*b +: 10]``, and so on for every field.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ====================================================
Port           Dir   Width  Description
============== ===== ====== ====================================================
``clk``        in    1      Main clock, 943 ps
``rst_n``      in    1      Main reset, active low, asynchronous assertion
``pclk``       in    1      APB clock, 10 ns, asynchronous to ``clk``
``presetn``    in    1      APB reset, active low, asynchronous assertion
``scan_en``    in    1      Scan shift enable
``test_mode``  in    1      Replaces the reset synchronizer outputs by the pins
``scan_in``    in    36     Scan chain inputs
``scan_out``   out   36     Scan chain outputs
============== ===== ====== ====================================================

Chains 0 to 31 belong to the tiles (tile ``t`` owns chains ``4t`` to ``4t+3``),
chains 32 to 34 hold the top level's ``clk`` registers (link stages,
configuration pipelines, register block and reset stages) in three chains of
equal length, and chain 35 the ``pclk`` registers. In the RTL the scan
outputs are tied low and the scan inputs are unused. The chains are inserted
after synthesis, and each scan output is the AND of its chain's last register
and ``scan_en``: it reads 0 whenever ``scan_en`` is low.

Core port (per core ``i``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ============================================
Port                Dir   Width  Description
=================== ===== ====== ============================================
``core_req_valid``  in    1      Request present
``core_req_ready``  out   1      Request is accepted in this cycle (registered)
``core_req_write``  in    1      Write when 1, read when 0
``core_req_addr``   in    16     Word address; bits 5:0 select the bank
``core_req_wdata``  in    32     Write data
``core_req_strb``   in    4      Byte strobes of a write
``core_req_tag``    in    4      Returned with the response
``core_rsp_valid``  out   1      Response present (registered, never stalled)
``core_rsp_rdata``  out   32     Read data
``core_rsp_tag``    out   4      Tag of the request
=================== ===== ====== ============================================

Bank port (per bank ``b``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ============================================
Port                Dir   Width  Description
=================== ===== ====== ============================================
``bank_req_valid``  out   1      Request to the bank (registered)
``bank_req_write``  out   1      Write flag
``bank_req_addr``   out   10     In-bank word address (core address bits 15:6)
``bank_req_wdata``  out   32     Write data; for a read, the core's
                                 ``core_req_wdata``
``bank_req_strb``   out   4      Byte strobes; for a read, the core's
                                 ``core_req_strb``
``bank_req_source`` out   6      Requesting core
``bank_req_tag``    out   4      Tag of the request
``bank_rsp_rdata``  in    32     Read data, two cycles after the request cycle
=================== ===== ====== ============================================

APB port
~~~~~~~~

APB3 on ``pclk``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` (inputs) and ``apb_prdata[31:0]``,
``apb_pready``, ``apb_pslverr`` (outputs). Only word accesses are decoded
(``apb_paddr[1:0]`` is ignored).

Pin order
~~~~~~~~~

The core and bank ports sit on the bottom edge in the clusters' order. From
left to right: core port 0, bank port 0, core port 1, bank port 1, and so on up
to bank port 63. Inside a port the signals follow the order of the tables
above, and each vector starts with bit 0. The generated pin-order file in the
hand-off views lists every pin with its position.

Core port protocol
------------------

A request is accepted in a cycle in which ``core_req_valid`` and
``core_req_ready`` are both high. While ``core_req_valid`` is high and
``core_req_ready`` is low the core may change or withdraw the request.
``core_req_ready`` is a register output. It is high when the core port has a
free replay entry, ``hold`` is clear and the block is out of reset. Each core
port has 7 replay entries (``REPLAY_ENTRIES``), so a core can have at most 7
requests that have not yet been granted by every stage.

Every accepted request, read or write, gets exactly one response on
``core_rsp_valid`` with the request's tag. For a write the response data is
the bank's read data of that cycle (banks return the old or the new word as
the cluster defines it) and carries no meaning for the block. ``core_rsp_valid``
cannot be stalled. Tags are not interpreted by the block, and a core may reuse
a tag while an earlier request with the same tag is outstanding; the responses
then come back in the order given below.

The word address selects bank ``addr[5:0]`` and the in-bank address
``addr[15:6]``.

Latency
~~~~~~~

Cycle 0 is the cycle in which a request is accepted.

============================================== ==============================
Event, for a request that meets no other       Cycle
============================================== ==============================
Request accepted                               0
``bank_req_valid`` high at the bank            7
``bank_rsp_rdata`` returned by the bank        9
``core_rsp_valid`` high at the core            16
Entry free again, next request can be accepted 11
============================================== ==============================

Both directions take 7 cycles, the specification's limit. A request that
loses arbitration is replayed, and each replay adds at least 11 cycles. An
entry is held from acceptance for at least 11 cycles, so a core that meets no
other request can have a new request accepted at most 7 times in 11 cycles
(0.64 per cycle).

Ordering
~~~~~~~~

The rules below give the outcome wherever requests can meet on one bank,
address or resource.

============================================= ===================================
Case                                          Outcome
============================================= ===================================
One core, one bank, several requests          Reach the bank in acceptance order,
                                              and their responses return in that
                                              order. A read returns the last
                                              write of that core before it,
                                              unless another core wrote the word
                                              in between.
One core, different banks                     Order is free. Responses may
                                              return out of order.
Different cores, one bank or one address      Order is free. Each request
                                              reaches the bank exactly once, in
                                              the order in which they win the
                                              last stage.
Two requests for one switch output in one     One is granted and the others are
cycle                                         replayed; see Arbitration.
A response and a request at one core port     Independent: the response path
                                              has no arbitration.
============================================= ===================================

Bank port protocol
------------------

The bank has no handshake. When ``bank_req_valid`` is high in cycle ``n`` the
bank performs the access, and ``bank_rsp_rdata`` must hold the read data in
cycle ``n+2``. The block samples ``bank_rsp_rdata`` only in cycles that follow
a request by two cycles, and keeps the request's valid and tag for those two
cycles itself. ``bank_req_source`` is the core index ``i`` of the requester
and ``bank_req_tag`` its tag. A bank sees at most one request per cycle.

Arbitration and replay
----------------------

Each request switch output has an arbiter. A request that loses is nacked and
the core port replays it, so the core sees only a longer latency. Every
request carries its age, the time since it was accepted in units of 8 cycles,
saturating at 62 (496 cycles). An output grants the oldest request and uses
round robin among requests of equal age. In one cycle of every 64 each core
may issue one held request with the top age, 63, which no other request
issued in that cycle carries, so every stage grants it. This bounds the wait:
a request whose path uses only enabled outputs has its response at most
64(2E-1)+27 cycles, where E is ``REPLAY_ENTRIES`` (859 at 7, 987 at 8), after
its acceptance, or after cycle ``W+4`` of the write that sets the last
disabled enable on its path again. The specification gives the rules
and the bound.

A core port holds each request in a replay entry from acceptance until every
stage has granted it. Within one core, requests to one bank are issued in
acceptance order. A core port learns whether the request it issued at edge
``e`` was granted in cycle ``e+9``, so it can issue nine more before it knows.
Each request carries a head bit, set when no older request of its core to the
same bank is held. After a nack on a switch input for an output, the switch
nacks every request on that input and output whose head bit is 0 for the next
9 cycles, and each such nack starts the 9 cycles again. After a request to a
bank is nacked, the core port replays only the oldest request to that bank,
and holds every younger request to that bank until that replay has been
granted by every stage. Requests to other banks are not held.

Output enables
~~~~~~~~~~~~~~

An output whose enable bit is 0 grants nothing and nacks every request routed
through it. Such requests replay until the output is enabled again, and then
complete with exactly one response each. The core's ``core_req_ready`` stays
low once all its entries are taken by such requests. The enables are a test and
bring-up control. Software clears an enable only while ``hold`` is set and
``idle`` reads 1, and may set an enable at any time, which is how requests
stuck behind a disabled output are released.

APB registers
-------------

Addresses are byte offsets. Access to an offset that is not listed completes
with ``apb_pslverr`` high, reads 0 and has no effect. Writes to read-only
registers are ignored without error.

=========== ================ ====== ============ ===================================
Offset      Name             Access Reset        Description
=========== ================ ====== ============ ===================================
``0x000``   ``CONTROL``      RW     ``0``        Bit 0 ``hold``: every
                                                 ``core_req_ready`` is held low.
                                                 Bits 31:1 read 0.
``0x004``   ``STATUS``       RO     ``1``        Bit 0 ``idle``. Bits 31:1
                                                 read 0.
``0x010``   ``ENABLE0``      RW     all ones     Output enables 0 to 31
``0x014``   ``ENABLE1``      RW     all ones     Output enables 32 to 63
``0x018``   ``ENABLE2``      RW     all ones     Output enables 64 to 95
``0x01C``   ``ENABLE3``      RW     all ones     Output enables 96 to 127
``0x020``   ``ENABLE4``      RW     all ones     Output enables 128 to 159
``0x024``   ``ENABLE5``      RW     all ones     Output enables 160 to 191
``0x040``   ``NACK_COUNT1``  RO     ``0``        Requests nacked by stage 1
``0x044``   ``NACK_COUNT2``  RO     ``0``        Requests nacked by stage 2
``0x048``   ``NACK_COUNT3``  RO     ``0``        Requests nacked by stage 3
=========== ================ ====== ============ ===================================

Write core ``c`` and bank ``b`` as base-4 digits, ``c = (c2, c1, c0)`` and
``b = (b2, b1, b0)``. Output enable ``n`` belongs to:

========= ============================== ==================================
Stage     Switch                         Enable index
========= ============================== ==================================
1         ``(c2, c1)``, output ``b2``    ``n = 16*c2 + 4*c1 + b2``
2         ``(b2, c1)``, output ``b1``    ``n = 64 + 16*b2 + 4*c1 + b1``
3         ``(b2, b1)``, output ``b0``    ``n = 128 + b`` (bank ``b``)
========= ============================== ==================================

Enable ``n`` is bit ``n % 32`` of ``ENABLE(n / 32)``.

``idle`` is 1 when no replay entry is held in any core port and no request or
response is in flight. A request counts from the cycle after its acceptance
through the cycle in which its ``core_rsp_valid`` is high. It is meaningful
while ``hold`` is set: after ``hold`` is written to 1, ``idle`` reads 1 once
every accepted request has had its response. A nack counter counts each
request nacked by a switch of its stage, for any reason, and wraps at 2^32. A
request nacked at one stage never reaches the next, so the three counters
together count every replay.

Register accesses cross into the ``clk`` domain, where the registers live, so
an access takes several ``pclk`` cycles and ``apb_pready`` stays low until it
completes. The access is performed once, at the third ``clk`` edge after the
APB side raises its request (the fourth when the synchronizer resolves late).
Call that edge ``W`` for a write and ``R`` for a read. The APB side raises its
request at the end of the setup phase, or one ``pclk`` cycle later when the
previous transfer to a listed register ended in the cycle before, because it
waits until the synchronized acknowledge of that transfer is low. At the clock
periods above, synchronizer resolution moves ``W`` or ``R`` by at most one
``clk`` cycle and does not change the length of a transfer. Configuration
reaches the tiles through register stages along the block, so its effects
follow ``W`` by a fixed number of cycles, and ``STATUS`` and the counters
report the tiles with a fixed lag. A read of a counter returns its value at one
instant during the access.

===================================================== ==========================
Event                                                 Time
===================================================== ==========================
APB transfer to a listed register, setup phase to     5 ``pclk`` cycles (3 wait
completion                                            states); one more when it
                                                      follows a transfer to a
                                                      listed register with no
                                                      idle cycle between
APB transfer to an unlisted offset, or while the      2 ``pclk`` cycles (no wait
main domain is in reset                               state)
Enables of a write to ``ENABLE0`` to ``ENABLE5`` in   from cycle ``W+4``
force at every switch
``hold`` set: last cycle in which a request can be    cycle ``W+4``
accepted; ``core_req_ready`` low                      from edge ``W+5``
``hold`` cleared: ``core_req_ready`` can rise         from edge ``W+5``
``STATUS.idle`` returned by a read                    the tiles' state in cycle
                                                      ``R-6``
``NACK_COUNT1`` to ``NACK_COUNT3`` returned by a read nacks decided up to cycle
                                                      ``R-9``
===================================================== ==========================

``W`` and ``R`` fall in the first access cycle of their transfer, or in the
second when its request is raised one ``pclk`` cycle late, so every effect of a
write is in force before ``apb_pready`` rises. The next access is performed at
least four ``pclk`` cycles (42 ``clk`` cycles) after ``W``, so a ``STATUS``
read after a write that sets ``hold`` always sees every request that was
accepted before ``hold`` took effect.

Resets
------

Both resets are active low. Each pin feeds a synchronizer that asserts
asynchronously and releases synchronously, followed by two register stages;
the last stage drives every register of its domain as a synchronous reset.

================ ============================ ===================================
Reset            Minimum low time             Effect
================ ============================ ===================================
``rst_n``        5 ``pclk`` cycles and        Clears every replay entry, pipeline
                 48 ``clk`` cycles, with both register, nack counter and
                 clocks running               configuration register (enables to
                                              all ones, ``hold`` to 0).
``presetn``      5 ``pclk`` cycles and        Clears the APB side of the register
                 8 ``clk`` cycles, with both  crossing only. Traffic and the
                 clocks running               registers in the ``clk`` domain are
                                              not affected.
================ ============================ ===================================

A main reset takes effect at the third ``clk`` edge after ``rst_n`` falls:
from then on ``core_req_ready``, ``core_rsp_valid`` and ``bank_req_valid`` are
low. Payload outputs (``core_rsp_rdata``, ``core_rsp_tag`` and every
``bank_req_*`` but ``bank_req_valid``) are not reset and are unknown while
their valid is low. The main domain leaves reset at the fourth ``clk`` edge
after ``rst_n`` rises (the fifth when the synchronizer resolves late), and
``core_req_ready`` rises at the next edge.

The APB side learns of the main reset through a two-stage synchronizer, within
3 ``pclk`` cycles after the reset takes effect, and of its end within 3
``pclk`` cycles after the main domain leaves reset. While it sees the main
domain in reset, every APB access completes in its first access cycle with
``apb_pslverr`` high and no effect. An access that is in progress when the main
reset takes effect either completes normally or ends with ``apb_pslverr``, and
the registers hold their reset values afterwards in both cases. An access in
the 3 ``pclk`` cycles after the main domain leaves reset may still end with
``apb_pslverr``.

A reset of the main domain alone discards every request in flight. A request
whose response has not returned gets none, although its bank may already have
performed it. To avoid losing requests, the clusters assert ``rst_n`` together
with the cores' reset, or set ``hold`` and wait for ``idle`` first.

While the APB domain is in reset, ``apb_pready`` is low, so an access started
then waits until the domain has left reset (4 ``pclk`` cycles after
``presetn`` rises) and then completes normally. A reset of the APB domain alone
ends an access in progress. A write whose request had already crossed into the
``clk`` domain takes effect with its own data; otherwise it has no effect. A
transfer that the master keeps through the reset is performed, and completes
normally, once the domain has left reset; a write that had already taken
effect is then performed a second time with the same data. Either reset
returns both ends of the crossing to idle.

Scan
----

In ``test_mode`` the reset synchronizer outputs are replaced by the reset
pins, so scan patterns control every reset. ``scan_en`` selects shift and
also enables every clock gate. The synchronizer flip-flops are the only
registers off the chains.
