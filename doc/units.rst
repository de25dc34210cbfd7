.. ============================================================================
.. units.rst : interfaces between the units of gse
.. ============================================================================

===================================
Anahuac-GSE Unit Interfaces
===================================

1. Conventions
==============

Every unit runs on ``clk_core`` (or a gated copy of it) except ``gse_csr``,
which runs on ``clk_cfg``. The reset ``rst`` is the synchronized core reset,
active high and synchronous. Streams use valid/ready with the usual rule: a
transfer happens when both are 1, and the sender holds the payload until then.
A key is ``{distance[23:0], id[31:0]}``.

The token kinds of the candidate stream are listed below. Each token keeps its
place in the stream from the controller to the controller.

====== ======================================================================
Kind   Meaning
====== ======================================================================
ID     A node to evaluate (``end`` = 0)
END    Closes the expansion (``end`` = 1). Every expansion gives exactly one
====== ======================================================================

The ``upper`` bit travels with every token. It is 1 in the upper-layer walk,
where the visited table is bypassed and the controller keeps the nearest key
instead of offering.

2. Controller to list unit
==========================

``gse_ctrl`` sends one expansion token per expansion to ``gse_nbr_list``.

============== ===== ====== ==================================================
Signal         Dir   Width  Description
============== ===== ====== ==================================================
exp_valid      out   1      Token valid
exp_ready      in    1      Token accepted
exp_kind       out   2      0 void, 1 list, 2 single ID
exp_id         out   32     Node whose list is fetched, or the single ID
exp_layer      out   3      Layer of the list
exp_upper      out   1      Upper-layer walk
============== ===== ====== ==================================================

3. List unit
============

``gse_nbr_list`` gives each list token the next list slot, in order, sends the
list request, buffers the four beats, and emits the IDs of the expansion at
the head in list order, skipping ``0xFFFFFFFF``, then an END. A single-ID
token emits the ID then an END, and a void token an END alone. A list that has
not fully arrived may be read as far as its beats have arrived. The ports are
listed below.

============== ===== ====== ==================================================
Signal         Dir   Width  Description
============== ===== ====== ==================================================
lreq_valid     out   1      List request valid (to gse_fetch)
lreq_ready     in    1      List request accepted
lreq_slot      out   4      List slot
lreq_id        out   32     Node
lreq_layer     out   3      Layer
lrsp_valid     in    1      List beat valid (from gse_fetch)
lrsp_ready     out   1      List beat accepted
lrsp_slot      in    4      List slot
lrsp_beat      in    2      Beat index
lrsp_data      in    256    Beat data
item_valid     out   1      Token valid (to gse_visited)
item_ready     in    1      Token accepted
item_end       out   1      END token
item_upper     out   1      Upper-layer walk
item_id        out   32     Node ID
============== ===== ====== ==================================================

3.1 Tokens and slots
--------------------

Every accepted token enters a queue of 32 tokens, which keeps void and
single-ID tokens in order behind earlier lists. A list token also takes the
next of the 16 list slots and loads the list request register, from which
``lreq_*`` is driven. A single-ID token stores its ID in a queue of two. The
conditions for ``exp_ready`` are given below. All of them also require the
token queue to have room, and ``exp_ready`` is 0 in reset.

=========== ===============================================================
Kind        exp_ready is 1 when
=========== ===============================================================
List        A slot is free and the list request register is empty or is taken in this cycle
Single ID   Fewer than two single IDs are waiting
Void        Always
=========== ===============================================================

3.2 Beats and the list SRAM
---------------------------

A list beat is taken into a beat buffer and written to the SRAM as four words
at address ``16 * slot + 4 * beat + word``, one word a cycle. When the fourth
word is written the beat is marked as arrived for its slot. A beat write has
the SRAM unless fewer than two words are waiting for the ID stream, counting a
read in flight, and no list beat has been waiting on ``lrsp_*`` since the
cycle before. In that case a word read goes first and the beat waits a cycle.

A beat that arrives while the buffer is busy is taken into a hold queue of
two beats, and the buffer loads from the queue in arrival order as it frees.
The buffer and the queue take three of the four beats of a list that arrive
together, so most of a list burst leaves the fetch unit's head register at
once. The depth is set by the frozen outline (run record of the second rate
attempt, section 5). The buffer
can load in a cycle when it is empty, or when it holds only its last word and
that word is written in the cycle. ``lrsp_ready`` is 1 when the queue has a
free place or the buffer can load. A beat waits on ``lrsp_*`` only while the
queue is full, and it is then served ahead of word reads, because the fetch
unit's skid register fills behind it and the response port stops.

The words of the list at the head of the queue are taken in order. A word of a
beat that the beat buffer holds is taken from the buffer directly, so the part
of a list that arrives while it is the next in order needs no SRAM read. Any other word is read from the SRAM once its beat has arrived. A
slot is released once its last word has been taken and the beat buffer holds
no beat of it.

3.3 ID stream
-------------

Words pass through a queue of four words, counting a read in flight. The ID
stream emits one token a cycle at most from a registered output. Each word
gives its first ID, its second ID and, for the last word of a list, an END, in
that order, and an empty ID is skipped without costing a cycle. A word with two
empty IDs and no END costs one cycle. Each list costs 16 SRAM writes and up to
16 reads, so expansions with few new IDs stay below one ID a cycle. In the list unit bench (seeds 1 to
3), with 5% of the IDs new, the stream reaches 0.69 to 0.71 IDs a cycle.

4. Visited table
================

``gse_visited`` takes the item stream and gives the candidate stream. A
layer-0 ID is looked up; if found it is dropped, else it is inserted and passed
on. Upper-layer IDs and every END pass unchanged. Order is kept. ``new_search``
is a one-cycle pulse from the controller at a search start, before any token of
that search, and advances the epoch. ``ready_for_search`` is 0 while the table
is being cleared.

================ ===== ====== ================================================
Signal           Dir   Width  Description
================ ===== ====== ================================================
new_search       in    1      Advance the epoch
ready_for_search out   1      Not clearing
item_*           in           As in section 3
cand_valid       out   1      Token valid (to gse_fetch)
cand_ready       in    1      Token accepted
cand_end         out   1      END token
cand_upper       out   1      Upper-layer walk
cand_id          out   32     Node ID
================ ===== ====== ================================================

5. Fetch unit
=============

``gse_fetch`` issues one request a cycle at most on the fetch request port,
choosing between list requests and vector requests. For every ID token it
requests the vector with the next staging slot, in order, and pushes the token
into ``gse_id_fifo``. An END token is pushed without a request. Response beats
with tag bit 8 set go to the list unit, the others to the staging unit. The
unit also registers the request and response ports. It takes the register
values ``vector_base`` and ``list_base[0:7]`` from the controller. Its ports
other than the fetch ports of the interface specification and the list unit's
``lreq_*`` and ``lrsp_*`` are listed below.

================ ===== ====== ================================================
Signal           Dir   Width  Description
================ ===== ====== ================================================
cfg_vector_base  in    32     VECTOR_BASE
cfg_list_base    in    256    LIST_BASE_l in bits ``32l + 31`` down to ``32l``
cand_valid       in    1      Token valid (from gse_visited)
cand_ready       out   1      Token accepted
cand_end         in    1      END token
cand_upper       in    1      Upper-layer walk
cand_id          in    32     Node ID
tok_valid        out   1      Token valid (to gse_id_fifo)
tok_ready        in    1      Token accepted
tok_end          out   1      END token
tok_upper        out   1      Upper-layer walk
tok_id           out   32     Node ID
vrsp_valid       out   1      Vector beat valid (to gse_staging)
vrsp_ready       in    1      Vector beat accepted
vrsp_slot        out   8      Staging slot
vrsp_beat        out   1      Beat index
vrsp_data        out   256    Beat data
rsp_beat_moved   out   1      A response beat was transferred on the port in the previous cycle
vector_request   out   1      A vector request was queued in the previous cycle
list_request     out   1      A list request was queued in the previous cycle
================ ===== ====== ================================================

5.1 Requests
------------

A list request is queued whenever one is offered and there is room, and a
vector request only when no list request is offered. An ID token is taken
together with its vector request and pushed into the FIFO in the same cycle.
An END token needs only room in the FIFO. Requests leave from the port
register, behind which a spare register holds one more request, so
``mem_req_ready`` steers only the enables of these two registers. The request
word is ``{tag, beats - 1, address}`` with the fields below, and addresses wrap
modulo 2^37.

========== ===================================== ===================================
Request    Tag                                   Address
========== ===================================== ===================================
Vector     ``{1'b0, slot[7:0]}``, beats 2        ``(VECTOR_BASE << 5) + 2 * id``
List       ``{1'b1, 4'b0, slot[3:0]}``, beats 4  ``(LIST_BASE_l << 5) + 4 * id``
========== ===================================== ===================================

5.2 Responses
-------------

A response beat enters a head register, or a skid register when the head is
held. Because ``mem_rsp_ready`` leaves a register, it falls one cycle after
both registers are full, and the skid register takes the beat that the router
can still send in that cycle. A beat waiting for the list unit also holds back
vector beats behind it. ``mem_rsp_ready`` and ``mem_req_valid`` are 0 while
``rst`` is 1, and ``mem_rsp_ready`` rises in the second cycle after reset.

5.3 ID FIFO
-----------

``gse_id_fifo`` holds 128 tokens in flip-flops and one more in its output
register, which drives ``pop_*``. This bounds the candidates between the fetch
unit and the arrays, so a staging slot is never requested again before it has
been read. Each entry is clocked through its own clock gate, whose test enable
is ``scan_en``. A pushed token can be popped two cycles later. The ports are
listed below.

================ ===== ====== ================================================
Signal           Dir   Width  Description
================ ===== ====== ================================================
scan_en          in    1      Test enable of the entry clock gates
push_valid       in    1      Token valid (tok_* of gse_fetch)
push_ready       out   1      Token accepted, 0 in reset
push_end         in    1      END token
push_upper       in    1      Upper-layer walk
push_id          in    32     Node ID
pop_valid        out   1      Token valid (to gse_staging)
pop_ready        in    1      Token accepted
pop_end          out   1      END token
pop_upper        out   1      Upper-layer walk
pop_id           out   32     Node ID
================ ===== ====== ================================================

6. Staging and distance
=======================

``gse_staging`` pops tokens from ``gse_id_fifo``. It keeps its own slot counter,
which follows the fetch unit's because both count ID tokens in order. For an
ID token it waits until both beats of the slot have arrived, reads pair 0 and
then pair 1 in consecutive cycles, and frees the slot. ``gse_distance`` holds
the two arrays. Array 0 takes bits 127:0 and array 1 bits 255:128 of each beat,
and the four partial sums of a candidate are added into its distance. The query
is loaded into the lanes at a search start, one beat per cycle. The distance
stream leaves in token order with END tokens in place. The ports of
``gse_distance`` are listed below.

================ ===== ====== ================================================
Signal           Dir   Width  Description
================ ===== ====== ================================================
scan_en          in    1      Test enable of the array clock gates
query_valid      in    1      Query beat for the lanes
query_beat       in    1      Beat index
query_data       in    256    Query beat
metric           in    1      0 squared L2, 1 inner product (stable in a search)
array_busy       out   1      A candidate beat entered the arrays in the previous cycle
dist_valid       out   1      Result valid (to gse_ctrl)
dist_ready       in    1      Result accepted
dist_end         out   1      END token
dist_upper       out   1      Upper-layer walk
dist_key         out   56     Key of the node
================ ===== ====== ================================================

``array_busy`` and ``rsp_beat_moved`` both describe the previous cycle, so a
cycle is counted for the rate window with the two aligned.

6.1 Staging
-----------

Each staging slot has an arrival bit for beat 0 and one for beat 1. A bit is
set when its beat is written to the SRAM and both are cleared when the slot is
read. An ID token is issued when both bits are set, the distance unit can take
it and no ID was issued in the cycle before. An END token is issued whenever
the distance unit can take it, also in the cycle in which pair 1 is read. The
arrival check is registered, so a slot is issued two cycles after its last
beat is written at the earliest.

Each pair writes in every cycle in which it is not read. It writes the oldest
beat of its two-beat write buffer, or the beat on ``vrsp_*`` directly when the
buffer is empty. A beat that meets a read of its pair goes into the buffer.
``vrsp_ready`` is 0 only while the buffer of the offered beat's pair is full,
or in reset. An assertion checks that no beat is written to a slot whose bit
is still set, which would overwrite a beat before it is read.

6.2 Feed
--------

The staging unit drives the feed below to the distance unit. The data are the
SRAM outputs of the pair read in the cycle before, unregistered, so the arrays
register them before any arithmetic.

================ ===== ====== ================================================
Signal           Dir   Width  Description
================ ===== ====== ================================================
feed_ready       in    1      The distance unit can take a token started in this cycle
feed_valid       out   1      A candidate beat is on feed_data
feed_beat        out   1      Beat index of that beat
feed_end         out   1      An END token, after the candidate of a beat 1 in the same cycle
feed_upper       out   1      Upper-layer walk, with beat 0 or with an END
feed_id          out   32     Node ID, with beat 0
feed_data        out   256    Beat data, {high SRAM, low SRAM} of the pair
================ ===== ====== ================================================

A token started in cycle ``t`` appears on the feed in cycle ``t + 1``, and the
second beat of an ID in cycle ``t + 2``. An END never appears beside a beat 0.

6.3 Distance arrays
-------------------

``gse_dist_array`` has ``LANES`` lanes (16). Lane ``l`` of array ``a`` serves
dimension ``32b + 16a + l`` of beat ``b`` and holds its own two query bytes,
loaded from ``query_*``. The stages of a candidate beat are listed below. The
latency is fixed, and a candidate leaves the arrays every two cycles.

===== ==================================================================
Cycle Stage
===== ==================================================================
0     Feed, SRAM read data into the operand register
1     Difference and 9 by 9 bit product
2     Sum of four lanes
3     Sum of the array (partial sum)
4     Beat 0: both partial sums, plus 0x800000 for inner product
5     Beat 1: the distance, written to the result buffer
===== ==================================================================

For squared L2 the factors are the difference ``q - v`` twice, and for inner
product ``-q`` and ``v``, so every stage adds. Both arrays are clocked through
their own clock gate, enabled while a beat is in an array, a query beat is
loaded or ``rst`` is 1, with ``scan_en`` as test enable.

6.4 Result buffer
-----------------

A token takes an entry of an eight-entry result buffer when it reaches the
feed, and an ID token's entry is filled when its distance is complete, so an
END that passes a candidate in the pipeline still leaves after it. Results
leave from an output register. ``feed_ready`` is registered and is 1 when the
tokens in the buffer and the output register, plus one, leave room for one
more, so that a token started in the cycle before is always counted. Nothing
is dropped while ``dist_ready`` is 0.

7. Controller, heap and results
===============================

``gse_ctrl`` starts a search when a query is buffered, the result port is free
and the visited table is ready. It latches the registers, pulses
``new_search``, clears the heap with the capacity ``EF`` and the result list
with ``K``, and loads the query into the lanes. Layer-0 ID results become heap
offers and result-list offers. Layer-0 END results trigger extractions as the
specification states, and each extraction's answer becomes the next expansion
token. At the end of the search the controller starts the result output.

The heap's ports are given in the heap section of the specification. The
result list's ports are listed below.

================ ===== ====== ================================================
Signal           Dir   Width  Description
================ ===== ====== ================================================
clear            in    1      Empty the list and latch k
k                in    5      Results per query, 1 to 16
offer_valid      in    1      Offer (one every 2 cycles at most, never stalled)
offer_key        in    56     Key
start_output     in    1      Send the results with this query number
seq              in    8      Query number
output_done      out   1      The last result was accepted
res_*            port         The result port
================ ===== ====== ================================================
