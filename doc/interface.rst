Coral-CC interface
==================

Coral-CC serves the constant loads of one shader core. A load names a buffer by a 20-bit handle and gives a byte offset for each of 32 lanes. The block looks up the buffer's descriptor in an in-memory table, reads the addressed dwords through its own caches and returns all 32 lanes in one response. This manual gives what is seen at the ports, and it is the reference for the testbench and the reference model.

Clocks and resets
-----------------

``core_clk`` (0.909 ns) clocks the request and response ports. ``mem_clk`` (1.818 ns) clocks the memory port. Both come from one source, and every rising edge of ``mem_clk`` coincides with a rising edge of ``core_clk``. The chip must deliver the two clock pins within 25 ps of each other.

``core_rst_n`` and ``mem_rst_n`` are active low and asynchronous at the pin. Each resets one domain, described under `Resets`_.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``req_valid``
     - in
     - 1
     - core_clk
     - a request is offered
   * - ``req_ready``
     - out
     - 1
     - core_clk
     - the block takes the offered request at this edge
   * - ``req_cfg``
     - in
     - 1
     - core_clk
     - 1 marks a configuration packet
   * - ``req_id``
     - in
     - 6
     - core_clk
     - identifier, returned in ``rsp_id``
   * - ``req_handle``
     - in
     - 20
     - core_clk
     - buffer handle; for a configuration packet bits 1:0 give the operation
   * - ``req_mask``
     - in
     - 32
     - core_clk
     - active lanes, lane i at bit i
   * - ``req_offset``
     - in
     - 512
     - core_clk
     - byte offset of lane i at bits 16i+15:16i; for a configuration packet bits 47:0 give the value
   * - ``rsp_valid``
     - out
     - 1
     - core_clk
     - a response, one cycle for each request, in request order
   * - ``rsp_cfg``
     - out
     - 1
     - core_clk
     - the response acknowledges a configuration packet
   * - ``rsp_err``
     - out
     - 1
     - core_clk
     - the load was refused (see `Errors`_)
   * - ``rsp_id``
     - out
     - 6
     - core_clk
     - ``req_id`` of the request answered
   * - ``rsp_data``
     - out
     - 1024
     - core_clk
     - dword of lane i at bits 32i+31:32i
   * - ``mem_clk``
     - in
     - 1
     -
     - memory-port clock
   * - ``mem_rst_n``
     - in
     - 1
     - async
     - memory-domain reset, active low
   * - ``mem_req_valid``
     - out
     - 1
     - mem_clk
     - a line fetch is requested
   * - ``mem_req_ready``
     - in
     - 1
     - mem_clk
     - the memory takes the request at this edge
   * - ``mem_req_addr``
     - out
     - 42
     - mem_clk
     - line address (byte address bits 47:6)
   * - ``mem_rsp_valid``
     - in
     - 1
     - mem_clk
     - a beat of fill data is offered
   * - ``mem_rsp_ready``
     - out
     - 1
     - mem_clk
     - the block takes the beat at this edge
   * - ``mem_rsp_data``
     - in
     - 256
     - mem_clk
     - one beat, byte k at bits 8k+7:8k
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and clock-gate test enable; held at 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs (chains 0 to 13 on ``core_clk``, 14 and 15 on ``mem_clk``)
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

All handshakes transfer at a rising edge of their clock with both valid and ready high. ``rsp_cfg``, ``rsp_err``, ``rsp_id`` and ``rsp_data`` carry no defined value in a cycle with ``rsp_valid`` low, and ``mem_req_addr`` none with ``mem_req_valid`` low. The response port has no backpressure: the scheduler must take every response.

``req_ready`` is a register. It is low only in reset, during an invalidate sweep and while the input buffer cannot take another request. A request offered while ``req_ready`` is low is not taken, and the scheduler may change or withdraw it.

Loads
-----

A load is a request with ``req_cfg`` at 0. Its response has ``rsp_cfg`` at 0 and ``rsp_id`` equal to its ``req_id``.

Descriptor table
~~~~~~~~~~~~~~~~

The descriptor of handle h is the 16-byte entry at byte address ``table_base + 16 * h``, modulo 2^48. Bytes are little endian: byte k of the entry holds entry bits 8k+7:8k.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - use
   * - 47:0
     - base
     - byte address of the buffer; bits 1:0 are ignored
   * - 63:48
     - reserved
     - ignored
   * - 80:64
     - size
     - buffer size in bytes
   * - 95:81
     - reserved
     - ignored
   * - 96
     - valid
     - 1 for a valid entry (a valid entry under 4 bytes is refused, see `Errors`_)
   * - 127:97
     - reserved
     - ignored

The table base is 64-byte aligned, so the entry of h lies in the line at ``table_base[47:6] + h[19:2]`` (modulo 2^42), at bytes ``16 * h[1:0]`` to ``16 * h[1:0] + 15`` of that line.

Lane data
~~~~~~~~~

Lane i is served when ``req_mask[i]`` is 1 and it is in bounds. With ``o`` the lane's offset with bits 1:0 cleared, the lane is in bounds when ``o + 4 <= size``. A size of 65,536 or more puts every lane in bounds. A served lane returns the little-endian dword at byte address ``(base[47:2] * 4 + o)`` modulo 2^48. Every other lane returns 0. Two lanes that name the same dword both receive it.

Errors
~~~~~~

A load is answered with ``rsp_err`` at 1 and all of ``rsp_data`` at 0 when any of these holds, checked in this order:

1. The block is disabled. No memory request is made.
2. ``req_handle`` is at or past the table size. No memory request is made.
3. The table entry's valid bit is 0. The entry is fetched like any other, so the first such access can make one memory request, and later accesses answer from the cache.
4. The table entry is valid and its size is under 4 bytes (a null descriptor), so that no lane can be in bounds. The entry is fetched and cached as under check 3, and a load through it makes no memory request for buffer data.

Otherwise ``rsp_err`` is 0, also when no lane is served because every active lane is out of bounds or the mask is 0.

Check 4 is made by ECO 1 (Coral-CC design plan, ECO 1: null descriptors), which the released design carries. Without it, as in the base layout, a load through a null descriptor is answered with ``rsp_err`` at 0 and ``rsp_data`` at 0. Everything else seen at the ports is the same with and without check 4: the memory requests and their order, the replacement state of both caches, the passes and the response timing. A load through a null descriptor serves no lane either way, so its passes and its accesses to both caches do not change.

Timing of loads
~~~~~~~~~~~~~~~

A load's passes are the distinct 64-byte lines of its served lanes, at least one. With ``DWORDS_PER_PASS`` at 8, a pass covers half a line, and the passes are the distinct half lines. Loads that hit in both caches are served at one pass a cycle, so a stream of single-line loads is accepted and answered at one load a cycle.

Hit latency is counted from the ``core_clk`` edge that samples ``req_valid`` and ``req_ready`` high to the edge at which ``rsp_valid`` is first sampled high for that load. A single-pass load that hits in both caches, with no earlier request in flight, has a latency of 8 cycles (9 for a load with two passes at ``DWORDS_PER_PASS`` = 8). The requirement is at most 9.

A miss stops the pipeline until its fill is done. Later requests wait, and responses stay in request order.

Memory port
-----------

Each cache miss fetches one 64-byte line. ``mem_req_addr`` gives the line, and the memory answers with exactly two beats on the response channel, bytes 0 to 31 first. At most one fetch is outstanding: the block raises ``mem_req_valid`` for a new line only after both beats of the previous fetch were taken. Once raised, ``mem_req_valid`` stays high with the same address until the request is taken, unless ``mem_rst_n`` falls. ``mem_rsp_ready`` is first sampled high at the fifth ``mem_clk`` edge after ``mem_rst_n`` rises and stays high until the pin falls. The memory may hold back the request and the beats for any number of cycles.

The block does not watch memory writes. Table entries and buffer contents must not change while they may be cached. Software changes them and then sends an invalidate, or a table base write for the table alone.

Caches and replacement
~~~~~~~~~~~~~~~~~~~~~~

The descriptor cache holds 512 entries, two ways of 256 sets indexed by ``handle[7:0]``. The data cache holds 256 lines of 64 bytes in 64 sets of four ways, indexed by line address bits 5:0. A fill takes the lowest-numbered invalid way, else the way that the replacement state names: least recently used for the descriptor cache, and a three-bit tree pseudo-LRU for the data cache. In the tree, bit 0 points to the pair (ways 0 and 1, or 2 and 3) that holds the victim, bit 1 to the victim in the lower pair and bit 2 to the victim in the upper pair. Every access, hit or fill, points the bits on its path away from the way accessed.

Replacement state is updated in request order, by each load that passes the error checks 1 and 2 (a descriptor access) and by each pass that reads the data cache, as if one request were served at a time. A memory request is therefore made exactly when such an access misses in the cache state left by all earlier accesses, and the reference model predicts every fetch.

A load that touches a line that an earlier load is still fetching waits for that fill and then hits. A line is never fetched twice while it stays in the cache.

Configuration
-------------

A configuration packet is a request with ``req_cfg`` at 1. The operation is ``req_handle[1:0]`` and the value is ``req_offset[47:0]``. ``req_mask`` is ignored, as are the bits of ``req_handle`` and ``req_offset`` that the operation does not use.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - op
     - name
     - effect
   * - 0
     - table base
     - table base becomes ``value[47:6] * 64``; the descriptor cache is invalidated
   * - 1
     - table size
     - table size becomes ``value[20:0]`` entries (0 to 2^20 are meaningful; larger values admit every handle)
   * - 2
     - enable
     - the block is enabled when ``value[0]`` is 1, disabled when 0
   * - 3
     - invalidate
     - both caches are invalidated

The packet takes effect after every earlier request has been answered and before any later request is looked up. It is answered with ``rsp_cfg`` at 1, ``rsp_err`` at 0, ``rsp_data`` at 0 and its own ``rsp_id``, in request order like a load. An invalidation runs as a sweep of 256 ``core_clk`` cycles with ``req_ready`` low. The response of op 0 or op 3 can come before its sweep ends.

.. list-table:: Configuration registers
   :header-rows: 1
   :widths: 20 12 20 48

   * - register
     - bits
     - reset
     - written by
   * - table base
     - 47:6
     - 0
     - op 0
   * - table size
     - 20:0
     - 0
     - op 1
   * - enable
     - 0
     - 0 (disabled)
     - op 2

Resets
------

Each reset pin is synchronized in its own domain. ``core_rst_n`` must stay low across at least one rising edge of ``core_clk``, and ``mem_rst_n`` across at least two rising edges of ``mem_clk``. A shorter pulse leaves the block's state undefined. From the moment a reset pin falls until its domain has left reset, that domain's ports take no transfer: ``core_rst_n`` forces ``req_ready`` and ``rsp_valid`` low, and ``mem_rst_n`` forces ``mem_req_valid`` and ``mem_rsp_ready`` low, without waiting for a clock edge.

Core reset
~~~~~~~~~~

``core_rst_n`` must be asserted together with the reset of the request tracking in the warp scheduler and register file. No request accepted before the reset is answered after it, and the scheduler must not wait for one. The configuration registers return to their reset values, and both caches are invalidated by a sweep that starts when the core domain leaves reset. ``req_ready`` rises after the sweep, within 300 ``core_clk`` cycles of ``core_rst_n`` rising, and a request accepted in that first cycle is served normally.

A fetch that the memory has already taken when ``core_rst_n`` falls is completed on the memory side: its two beats are taken and dropped. The same holds for a fetch raised at one of the first three ``core_clk`` edges after the pin falls, before the reset has reached the core registers that start fetches. The block makes no new memory request until they have been taken, so a later fetch never receives the beats of an earlier one.

Memory reset
~~~~~~~~~~~~

``mem_rst_n`` resets the whole memory-port domain, the memory agent on the far side of the port included. Nothing the memory took before the reset is answered after it. The core side keeps running: it goes on answering hits, and a fetch that was outstanding is requested again once the memory side has left reset. A request is raised on ``mem_req_valid`` no earlier than the second ``mem_clk`` edge after ``mem_rst_n`` rises.

Both resets
~~~~~~~~~~~

With both pins low the block is idle. The two resets may be released in either order. When both resets meet one fetch, whether it is requested again is free. If it is, its two beats are taken and dropped.
