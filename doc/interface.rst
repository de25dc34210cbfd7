.. ============================================================================
.. interface.rst : ports, transfers and registers of gse
.. ============================================================================

=====================================
Anahuac-GSE Interface Specification
=====================================

1. Overview
===========

The block ``gse`` has two clock inputs, two reset inputs, four streaming
interfaces on the south edge, an AXI4-Lite slave on the north edge and the scan
ports. Every port is registered inside the block. The streaming interfaces and
the fetch port run on ``clk_core``. The AXI4-Lite slave runs on ``clk_cfg``.

A transfer on a valid/ready interface takes place on a rising edge of its clock
when both valid and ready are 1. Once valid is asserted, the sender holds valid
and the payload until the transfer. Ready may change at any time.

2. Ports
========

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below.

============== ===== ====== ==================================================
Port           Dir   Width  Description
============== ===== ====== ==================================================
clk_core       in    1      800 MHz engine clock
clk_cfg        in    1      400 MHz configuration clock, divided from clk_core
core_rst_n     in    1      Engine reset, asynchronous, active low
cfg_rst_n      in    1      Configuration reset, asynchronous, active low
scan_en        in    1      Scan shift enable, 0 in functional mode
scan_in        in    24     Scan chain inputs
scan_out       out   24     Scan chain outputs
============== ===== ====== ==================================================

``clk_cfg`` has a rising edge on every other rising edge of ``clk_core``, with
both edges at the block's pins at the same time. Section 6 states the skew that
the integration must hold between the two pins.

During scan shift both clocks run at 100 MHz in phase, and every port is
timed against ``clk_core`` with 4 ns outside the block. ``scan_en`` is such an
input as well, so the tester may switch it between shift and capture cycles at
any rising edge of ``clk_core``, provided that it changes no earlier than that
edge and no later than 4 ns after it.

2.2 Query port
--------------

A query is two beats of 256 bits on the query port.

============== ===== ====== ==================================================
Port           Dir   Width  Description
============== ===== ====== ==================================================
qry_valid      in    1      Beat valid
qry_ready      out   1      Beat accepted when valid is 1
qry_last       in    1      Second beat of a query
qry_data       in    256    Query dimensions, one signed byte each
============== ===== ====== ==================================================

Beat 0 holds dimensions 0 to 31 and beat 1 dimensions 32 to 63. Dimension
``d`` of a beat is in bits ``8*(d mod 32)+7`` down to ``8*(d mod 32)``. Beat 0
carries ``qry_last`` = 0 and beat 1 carries ``qry_last`` = 1.

Framing follows ``qry_last`` alone. A beat with ``qry_last`` = 0 is held as beat
0 and replaces a beat 0 that is already held. A beat with ``qry_last`` = 1
completes a query when a beat 0 is held, and is dropped otherwise, so a stray
second beat after a reset never misframes later queries. Queries are numbered
in the order they complete, from 0 after a core reset, modulo 256. The block
buffers 32 queries and answers them in order.

2.3 Result port
---------------

A query is answered by up to ``k`` beats of 64 bits on the result port.

============== ===== ====== ==================================================
Port           Dir   Width  Description
============== ===== ====== ==================================================
res_valid      out   1      Beat valid
res_ready      in    1      Beat accepted when valid is 1
res_last       out   1      Last result of the query
res_data       out   64     Result (table below)
============== ===== ====== ==================================================

The fields of a result beat are given below.

=========== ======== ===========================================================
Bits        Field    Description
=========== ======== ===========================================================
63:56       seq      Query number
55:32       distance Distance of the result
31:0        id       Node ID of the result
=========== ======== ===========================================================

The results leave in ascending order of the 56-bit key ``{distance, id}``. A
query returns ``k`` results, or fewer when fewer distinct nodes were evaluated
at layer 0, and at least one.

2.4 Fetch request port
----------------------

The engine reads the graph and the vectors over a tagged read port.

============== ===== ====== ==================================================
Port           Dir   Width  Description
============== ===== ====== ==================================================
mem_req_valid  out   1      Request valid
mem_req_ready  in    1      Request accepted when valid is 1
mem_req_data   out   48     Request (table below)
============== ===== ====== ==================================================

The fields of a request are given below.

=========== ======== ===========================================================
Bits        Field    Description
=========== ======== ===========================================================
47:39       tag      Returned with every response beat
38:37       beats    Number of 256-bit beats, less one
36:0        address  Address in units of 32 bytes
=========== ======== ===========================================================

A vector request has ``beats`` = 1 and a tag with bit 8 clear, whose bits 7:0
are the staging slot. A neighbor-list request has ``beats`` = 3 and a tag with
bit 8 set, whose bits 3:0 are the list slot and bits 7:4 are zero. Beat ``b``
of a request is the word at ``address + b``. Staging
slots are given out in the order of vector requests, from 0 after a core reset,
modulo 256. List slots are given out in the order of list requests, from 0
after a core reset, modulo 16. Addresses wrap modulo 2^37.

2.5 Fetch response port
-----------------------

Responses return on the response port.

============== ===== ====== ==================================================
Port           Dir   Width  Description
============== ===== ====== ==================================================
mem_rsp_valid  in    1      Beat valid
mem_rsp_ready  out   1      Beat accepted when valid is 1
mem_rsp_tag    in    9      Tag of the request
mem_rsp_beat   in    2      Beat index within the request
mem_rsp_data   in    256    Beat data
============== ===== ====== ==================================================

Responses to different requests may arrive in any order and may interleave,
and the beats of one request may arrive in any order. Every beat of every
request arrives exactly once. The engine may hold ``mem_rsp_ready`` at 0 for
any time, and the cycles in which it is 1 are not specified, so neither the
router nor a check may depend on them. The adjacent router is reset with
``core_rst_n``, so no response to a request made before a core reset arrives
after it.

2.6 AXI4-Lite slave
-------------------

The configuration slave follows AXI4-Lite with a 12-bit address and 32-bit
data on ``clk_cfg``.

================ ===== ====== ================================================
Port             Dir   Width  Description
================ ===== ====== ================================================
s_axil_awvalid   in    1      Write address valid
s_axil_awready   out   1      Write address ready
s_axil_awaddr    in    12     Write address
s_axil_awprot    in    3      Ignored
s_axil_wvalid    in    1      Write data valid
s_axil_wready    out   1      Write data ready
s_axil_wdata     in    32     Write data
s_axil_wstrb     in    4      Byte enables
s_axil_bvalid    out   1      Write response valid
s_axil_bready    in    1      Write response ready
s_axil_bresp     out   2      Always OKAY
s_axil_arvalid   in    1      Read address valid
s_axil_arready   out   1      Read address ready
s_axil_araddr    in    12     Read address
s_axil_arprot    in    3      Ignored
s_axil_rvalid    out   1      Read data valid
s_axil_rready    in    1      Read data ready
s_axil_rdata     out   32     Read data
s_axil_rresp     out   2      Always OKAY
================ ===== ====== ================================================

The write address and write data may arrive in either order. The slave holds
one write and one read at a time. Address bits 1:0 are ignored. A write to a
read-only or unmapped address is accepted and has no effect, and a read of an
unmapped address returns 0. Bytes whose strobe is 0 keep their value.

3. Memory Formats
=================

3.1 Vectors
-----------

The vector of node ``id`` is one request of two beats at address
``VECTOR_BASE * 32 + 2 * id``. Beat 0 holds dimensions 0 to 31 and beat 1
dimensions 32 to 63, laid out as in the query beats.

3.2 Neighbor lists
------------------

The neighbor list of node ``id`` at layer ``l`` is one request of four beats at
address ``LIST_BASE_l * 32 + 4 * id``. It holds 32 IDs of 32 bits. Beat ``b``
holds IDs ``8b`` to ``8b+7``, and ID ``i`` of a beat is in bits
``32*i+31`` down to ``32*i``. The ID ``0xFFFFFFFF`` marks an empty entry and is
skipped wherever it stands in a list. ``ENTRY_ID`` is not a list entry: any
value of it, 0xFFFFFFFF included, is searched as a node (section 4).

4. Registers
============

The registers are 32 bits wide, in the ``clk_cfg`` domain, and reset by
``cfg_rst_n`` to the values below. A search uses the values that hold in the
cycle in which it starts (section 5). The counters are in the ``clk_core``
domain, cleared by ``core_rst_n`` and wrap at 2^32.

========= ================ ==== ============ ==================================
Offset    Name             Type Reset        Description
========= ================ ==== ============ ==================================
0x000     ID               RO   0x47534501   Block identifier
0x004     CONTROL          RW   0            Bit 0: metric, 0 squared L2, 1 inner product
0x008     EF               RW   32           Bits 7:0: heap capacity, 0 is taken as 1
0x00C     K                RW   10           Bits 4:0: results per query, 0 is taken as 1 and more than 16 as 16
0x010     MAX_EXPANSIONS   RW   128          Bits 9:0: layer-0 expansion limit, 0 is taken as 1
0x014     ENTRY_ID         RW   0            Graph entry node; any value, 0xFFFFFFFF included, is searched as a node
0x018     MAX_LAYER        RW   0            Bits 2:0: top layer of the graph
0x01C     VECTOR_BASE      RW   0            Address bits 36:5 of the vector table
0x020     LIST_BASE_0      RW   0            Address bits 36:5 of the layer 0 lists
0x020+4l  LIST_BASE_l      RW   0            Layers 1 to 7, likewise
0x040     STATUS           RO   0            Bit 0: search running, from a search's start until its last result beat has left (the next search starts only then). Bits 13:8: queries buffered, the queries taken whose search has not started
0x044     QUERIES_DONE     RO   0            Queries answered, counted in the cycle after the query's last result beat is transferred
0x048     EXPANSIONS       RO   0            Layer-0 expansions (non-void extractions)
0x04C     CANDIDATES       RO   0            Layer-0 offers, the layer-0 start node included
0x050     VECTOR_FETCHES   RO   0            Vector requests issued, upper layers included; counted when the request is queued, at most two ahead of the port
0x054     LIST_FETCHES     RO   0            List requests issued; counted when the request is queued, at most two ahead of the port
0x058     WINDOW_CAND      RO   0            Candidates in the rate window
0x05C     WINDOW_CYCLES    RO   0            Counted cycles in the rate window
0x060     LAYER0_CYCLES    RO   0            Cycles from each search's layer-0 start to its last void extraction, without the upper walk or the result output
========= ================ ==== ============ ==================================

Register bits outside the fields above read as 0 and ignore writes. The
address of a vector or list is formed as ``(BASE << 5) + offset`` modulo
2^37. Section 8 of the specification defines the rate window and the counted
cycles.

5. Ordering and Conflicts
=========================

The outcome where requests meet on one resource is given below.

================================================ ==============================
Case                                             Outcome
================================================ ==============================
Register write while a search runs               The running search keeps the values it started with. The next search uses the new value if the write response was returned before that search starts, otherwise the order is free.
Register read of a counter while it counts       The value of some cycle within the read. Each register is read whole.
Same node ID in two lists in flight              Looked up in list order. The first is evaluated, and the second is skipped unless the visited table has evicted the ID in between.
Same node offered twice after an eviction        The result list keeps it once. The heap may hold both copies.
Two offers with equal distance                   Ordered by ID.
Response beat for a staging pair being read      The beat waits in the pair's write buffer. No beat is lost or overwritten.
Response beats of one request out of order       Accepted. A candidate is evaluated once both beats are in.
Beat with qry_last = 1 and no beat 0 held        Dropped.
Query beat or register access during its reset   Not accepted. Ready stays 0.
================================================ ==============================

6. Resets and Integration
=========================

Each reset is asynchronous at its pin and is taken into its own clock domain by
a two-stage synchronizer. Both clocks must run while a reset is asserted.

========== =============== ===================================================
Reset      Minimum length  Effect
========== =============== ===================================================
core_rst_n 8 clk_core      Clears the engine, the query buffer, the results and the counters. Queries not yet answered are lost, including one accepted in the two cycles before the synchronized reset acts. The registers keep their values.
cfg_rst_n  8 clk_cfg       Returns the registers to their reset values and ends any AXI4-Lite transfer in progress. A running search finishes with the values it started with.
========== =============== ===================================================

While a domain's synchronized reset is asserted, every ready and valid output of
that domain is 0, so no transfer completes. After a core reset the engine clears
its visited table for 256 cycles before ``qry_ready`` rises, and
``qry_ready`` rises within 261 ``clk_core`` cycles of the release of
``core_rst_n``. A search that
starts while the configuration domain is in reset uses, for each register,
either its value before that reset or its reset value.

The integration must deliver the rising edges of ``clk_core`` and ``clk_cfg`` to
the block's pins within 10 ps of each other at every corner. The block's timing
includes this skew as extra uncertainty on the paths between the two clocks.

7. South Edge Pin Order
=======================

The requirements place the wide ports on the south edge in the adjacent
router's pin order, taken from the router's interface definition. That
definition is not available to the project, so the order below is the
project's own and awaits it: the target is open until the definition is cited
here by title and section, and a different order there means new pins. The
ports stand west to east in the order below, with bit 0 of each bus first.
Everything else stands on the north edge.

==== ==================
Rank Port
==== ==================
1    qry_valid
2    qry_ready
3    qry_last
4    qry_data
5    mem_rsp_valid
6    mem_rsp_ready
7    mem_rsp_tag
8    mem_rsp_beat
9    mem_rsp_data
10   mem_req_valid
11   mem_req_ready
12   mem_req_data
13   res_valid
14   res_ready
15   res_last
16   res_data
==== ==================
