Marooner-TDU interface
======================

The block has a raster port on the north edge, four shader-core links on the
west and east edges, and a dispatch port, the register ring, the test controls,
clocks and resets on the south edge. The operations behind the ports and their
exact effects are given in the specification, sections Operations and Top. This
document gives what is seen at the pins of ``tdu_top`` and ``tdu_slice``.

Every functional port uses valid and ready. A transfer happens at a rising edge
at which both are high. Once valid is high, the sender holds it and every field
stable until the transfer, and the block does the same on its outputs. Every
output of the block comes from a flop and every input ends at a flop, ready
included, so no path runs combinationally from an input pin to an output pin.
Fields that the table marks as not used for a kind are ignored on inputs and
not defined on outputs, and a testbench must not check them.


Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 8 14 46

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     - south
     -
     - core clock
   * - ``rst_n``
     - 1
     - in
     - south
     - asynchronous
     - core reset, active low
   * - ``ring_clk``
     - 1
     - in
     - south
     -
     - ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - south
     - asynchronous
     - ring reset, active low
   * - ``scan_mode``
     - 1
     - in
     - south
     - static
     - scan test, bypasses the reset synchronizers
   * - ``scan_en``
     - 1
     - in
     - south
     - static
     - scan shift, opens every clock gate
   * - ``mbist_mode``
     - 1
     - in
     - south
     - static
     - memory BIST, selects the collar side of every macro input
   * - ``scan_in``
     - 145
     - in
     - south
     - ``clk``, bit 144 ``ring_clk``
     - scan chain inputs
   * - ``scan_out``
     - 145
     - out
     - south
     - ``clk``, bit 144 ``ring_clk``
     - scan chain outputs

Bits [24i+23:24i] of ``scan_in`` and ``scan_out`` serve the 24 chains of slice i
(i = 0 to 3), bits [143:96] the top's 48 ``clk`` chains and bit 144 the ring
node's chain. The clock periods of each mode are given in the specification,
section Clocks, resets and modes.

Raster port
~~~~~~~~~~~

All raster signals are on the north edge and clocked by ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Name
     - Width
     - Dir
     - Meaning
   * - ``rast_req_valid``
     - 1
     - in
     - request valid
   * - ``rast_req_ready``
     - 1
     - out
     - request taken
   * - ``rast_req_kind``
     - 2
     - in
     - WRITE, END or TILE
   * - ``rast_req_quad``
     - 8
     - in
     - quad address ``{qy[3:0], qx[3:0]}`` (WRITE)
   * - ``rast_req_att``
     - 1
     - in
     - attachment (WRITE)
   * - ``rast_req_mask``
     - 4
     - in
     - covered pixels (WRITE)
   * - ``rast_req_subpass``
     - 6
     - in
     - subpass (WRITE, END)
   * - ``rast_req_tag``
     - 8
     - in
     - tag, returned in the response
   * - ``rast_req_data``
     - 256
     - in
     - quad data, pixel p in [64p+63:64p] (WRITE)
   * - ``rast_rsp_valid``
     - 1
     - out
     - response valid
   * - ``rast_rsp_ready``
     - 1
     - in
     - response taken
   * - ``rast_rsp_tag``
     - 8
     - out
     - the request's tag
   * - ``rast_rsp_parked``
     - 1
     - out
     - the write parked in its slice's pending queue
   * - ``rast_rsp_err``
     - 1
     - out
     - the request was refused

.. list-table:: Raster responses
   :header-rows: 1

   * - Request
     - Response
     - parked
     - err
   * - WRITE
     - after its slice's check
     - 0 written, 1 parked
     - 0
   * - END
     - once all four slices have passed it
     - 0
     - 0
   * - TILE
     - once the tile turnover has finished
     - 0
     - 0
   * - kind 3, a subpass other than the raster subpass counter, or subpass 63 (WRITE and END)
     - at once, the request goes to no slice
     - 0
     - 1

The raster subpass counter counts the END requests accepted since the last tile
start. Every response carries its request's tag, and responses may return in any
order. How many requests the port takes while ``rast_rsp_ready`` is low is free.
After a TILE request the port takes no raster request until the TILE response
has been issued into the north output register at the end of the turnover. It
takes requests from the next cycle on. In that cycle the response is valid at
the pins, unless earlier responses still wait ahead of it because
``rast_rsp_ready`` is low, and the port does not wait for the response to be
taken. A parked write needs no action from the sender, because its slice writes
it later. A WRITE with an empty mask changes nothing and is answered with
parked 0.

Shader-core links
~~~~~~~~~~~~~~~~~

The four links have identical ports, ``link0_`` to ``link3_``, all clocked by
``clk``. Links 0 and 1 are on the west edge, beside slices 0 and 2, and links 2
and 3 on the east edge, beside slices 1 and 3.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Name
     - Width
     - Dir
     - Meaning
   * - ``linkN_req_valid``
     - 1
     - in
     - request valid
   * - ``linkN_req_ready``
     - 1
     - out
     - request taken
   * - ``linkN_req_kind``
     - 2
     - in
     - READ, WRITE, RELEASE or DONE
   * - ``linkN_req_quad``
     - 8
     - in
     - quad address (READ, WRITE, RELEASE)
   * - ``linkN_req_att``
     - 1
     - in
     - attachment (READ, WRITE, RELEASE)
   * - ``linkN_req_mask``
     - 4
     - in
     - covered pixels (WRITE)
   * - ``linkN_req_subpass``
     - 6
     - in
     - the workgroup's subpass (READ, WRITE)
   * - ``linkN_req_release``
     - 1
     - in
     - this access also releases the quad (READ, WRITE)
   * - ``linkN_req_tag``
     - 8
     - in
     - tag, returned in the response (READ, WRITE, RELEASE)
   * - ``linkN_req_wg``
     - 7
     - in
     - workgroup, the slot number from its launch (DONE)
   * - ``linkN_req_data``
     - 256
     - in
     - quad data (WRITE)
   * - ``linkN_rsp_valid``
     - 1
     - out
     - response valid
   * - ``linkN_rsp_ready``
     - 1
     - in
     - response taken
   * - ``linkN_rsp_kind``
     - 2
     - out
     - READ, WRITE, RELEASE or LAUNCH
   * - ``linkN_rsp_tag``
     - 8
     - out
     - the request's tag, or ``{1'b0, wg}`` for a launch
   * - ``linkN_rsp_flags``
     - 4
     - out
     - flag p set when pixel p was last written by the read's subpass (READ), 0 (LAUNCH)
   * - ``linkN_rsp_err``
     - 1
     - out
     - the access raised an error (READ, WRITE, RELEASE), 0 (LAUNCH)
   * - ``linkN_rsp_data``
     - 256
     - out
     - quad data (READ), descriptor in [63:0] (LAUNCH)

Every READ, WRITE and RELEASE request gets exactly one response of the same kind
on its own link, and a DONE gets none. The err bit of a response is the OR of
the errors that its access raised: a late read for a READ, a dropped write for a
WRITE, and a release below zero for a RELEASE or an access carrying the release
flag.

Dispatch port
~~~~~~~~~~~~~

All dispatch signals are on the south edge and clocked by ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Name
     - Width
     - Dir
     - Meaning
   * - ``disp_cmd_valid``
     - 1
     - in
     - command valid
   * - ``disp_cmd_ready``
     - 1
     - out
     - command taken
   * - ``disp_cmd_kind``
     - 2
     - in
     - LOAD, CLOSE or TILE
   * - ``disp_cmd_data``
     - 64
     - in
     - descriptor (LOAD), subpass in [5:0] (CLOSE)
   * - ``disp_evt_valid``
     - 1
     - out
     - event valid
   * - ``disp_evt_ready``
     - 1
     - in
     - event taken
   * - ``disp_evt_kind``
     - 2
     - out
     - RETIRED, SKIPPED, TILE or DONE
   * - ``disp_evt_subpass``
     - 6
     - out
     - the retired subpass (RETIRED), the skipped descriptor's subpass (SKIPPED)
   * - ``disp_evt_wg``
     - 7
     - out
     - the finished workgroup (DONE)

.. list-table:: Dispatch events
   :header-rows: 1

   * - Event
     - Given when
   * - RETIRED
     - a subpass has retired in all four slices
   * - SKIPPED
     - a LOAD was skipped for its order, for subpass 63 or as the 32nd of its subpass and bin
   * - TILE
     - the tile turnover has finished
   * - DONE
     - a done for a live workgroup was accepted

The port buffers two commands. A LOAD waits at the head while the descriptor
memory has no free slot, and the commands behind it wait too.
``disp_cmd_ready`` is low while both entries are taken. Events wait in a
four-entry queue. An event that finds the queue full is lost and sets
``ERR_EVENT_LOST``.

Register ring
~~~~~~~~~~~~~

All ring signals are on the south edge and clocked by ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Name
     - Width
     - Dir
     - Meaning
   * - ``ring_in_node_id``
     - 4
     - in
     - this node's id, a static strap
   * - ``ring_in_valid``
     - 1
     - in
     - incoming frame valid
   * - ``ring_in_ready``
     - 1
     - out
     - incoming frame taken
   * - ``ring_in_rsp``
     - 1
     - in
     - 0 request, 1 response
   * - ``ring_in_write``
     - 1
     - in
     - 1 write, 0 read
   * - ``ring_in_err``
     - 1
     - in
     - error status (responses)
   * - ``ring_in_node``
     - 4
     - in
     - addressed node (requests), answering node (responses)
   * - ``ring_in_addr``
     - 8
     - in
     - register address within the node
   * - ``ring_in_data``
     - 32
     - in
     - write data (requests), read data (responses)
   * - ``ring_out_valid``
     - 1
     - out
     - outgoing frame valid
   * - ``ring_out_ready``
     - 1
     - in
     - outgoing frame taken
   * - ``ring_out_rsp``, ``ring_out_write``, ``ring_out_err``, ``ring_out_node``, ``ring_out_addr``, ``ring_out_data``
     - 1, 1, 1, 4, 8, 32
     - out
     - outgoing frame, fields as on ``ring_in_``

A request frame whose node equals ``ring_in_node_id`` is taken by this node and
answered by one response frame with rsp 1, node set to the own id, addr and
write copied, data holding the read data (0 for a write) and err. Every other
frame, including a response addressed to this node's id, leaves unchanged on
``ring_out_`` after one register. The node handles one own request at a time,
and ``ring_in_ready`` stays low while it cannot take the next frame, for
passing frames too.

Port budgets
~~~~~~~~~~~~

The input and output delays of every port, with the driving cell and the load,
are given in the timing constraints document, sections Clocks and margins and
Top port budgets.


Encodings
---------

.. list-table::
   :header-rows: 1

   * - Field
     - 0
     - 1
     - 2
     - 3
   * - ``rast_req_kind``
     - WRITE
     - END
     - TILE
     - error
   * - ``linkN_req_kind``
     - READ
     - WRITE
     - RELEASE
     - DONE
   * - ``linkN_rsp_kind``, ``cmp_rsp_kind``
     - READ
     - WRITE
     - RELEASE
     - LAUNCH (links only)
   * - ``disp_cmd_kind``
     - LOAD
     - CLOSE
     - TILE
     - error
   * - ``disp_evt_kind``
     - RETIRED
     - SKIPPED
     - TILE
     - DONE
   * - ``sbop_cmd_kind``
     - CLAIM
     - CLAIM_END
     - CLEAR
     - not used

.. list-table:: Address fields
   :header-rows: 1

   * - Field
     - Bits
     - Example, quad 0x35
   * - slice
     - ``{quad[4], quad[0]}``
     - 3
   * - word
     - ``{quad[7:5], quad[3:1]}``
     - 10
   * - bin
     - ``{quad[7:6], quad[3:2]}``
     - 1
   * - pixel p of a quad
     - data [64p+63:64p], mask bit p, flags bit p
     -

A descriptor holds the subpass in [5:0], the bin in [9:6], the link in [11:10]
and a payload in [63:12] that the block returns in the launch but does not
interpret.


Ring registers
--------------

.. list-table::
   :header-rows: 1
   :widths: 7 16 8 8 10 51

   * - Addr
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x00
     - ``NODE_INFO``
     - RO
     - ring
     - 0x0000_0811
     - [15:8] ``PQ_DEPTH``, [7:0] number of macros (17)
   * - 0x01
     - ``NODE_STATUS``
     - RO
     - ring
     - 0
     - [0] core-ready as seen in the ring domain
   * - 0x10
     - ``CONTROL``
     - RW
     - core
     - 0x40
     - [0] BIST start, reads 0. [7:4] launch credits per link
   * - 0x11
     - ``BIST_DONE``
     - RO
     - core
     - 0
     - [16:0] done of each collar
   * - 0x12
     - ``BIST_FAIL``
     - RO
     - core
     - 0
     - [16:0] fail of each collar
   * - 0x13
     - ``ERR_FLAGS``
     - RW1C
     - core
     - 0
     - [10:0] error flags
   * - 0x14
     - ``CYCLES``
     - RO
     - core
     - 0
     - ``clk`` cycles since core reset, wrapping
   * - 0x15
     - ``RASTER_COUNT``
     - RO
     - core
     - 0
     - raster writes checked (first check only, not replays), wrapping
   * - 0x16
     - ``COMPUTE_COUNT``
     - RO
     - core
     - 0
     - compute reads and writes checked, wrapping

Bits not listed read 0 and ignore writes. An access to any other address, or a
write to a read-only register, is answered with err 1 and has no effect. An
access to a core register while core-ready is low in the ring domain is
answered with err 1.

Writing 1 to ``CONTROL`` bit 0 while ``mbist_mode`` is high starts every BIST
collar. The bit is ignored while ``mbist_mode`` is low. A value written to
``CONTROL[7:4]`` is read back at once and takes effect at the next tile
turnover. A core reset sets it back to 4. The value must be at least 1, because
a link without credits never launches.

.. list-table:: BIST status bits
   :header-rows: 1

   * - Bit
     - Macro
   * - 4i + 0
     - slice i, colour store of attachment 0
   * - 4i + 1
     - slice i, colour store of attachment 1
   * - 4i + 2
     - slice i, scoreboard of attachment 0
   * - 4i + 3
     - slice i, scoreboard of attachment 1
   * - 16
     - descriptor memory

A done bit is set when its collar finishes and cleared by the next start or a
core reset. A fail bit is set on the first miscompare and held until the next
start or a core reset.

.. list-table:: Error flags
   :header-rows: 1
   :widths: 6 22 72

   * - Bit
     - Name
     - Set when
   * - 0
     - ``ERR_RASTER_REQ``
     - a raster request has kind 3, a wrong subpass or subpass 63
   * - 1
     - ``ERR_DESC_ORDER``
     - a LOAD is not of the lowest open subpass, has a bin below the previous one of its subpass, or has subpass 63
   * - 2
     - ``ERR_DESC_COUNT``
     - a LOAD would be the 32nd descriptor of its subpass and bin
   * - 3
     - ``ERR_CLOSE_ORDER``
     - a CLOSE names a subpass below the lowest open one, or subpass 63
   * - 4
     - ``ERR_DONE_DEAD``
     - a done names a slot that is not live
   * - 5
     - ``ERR_CLAIM_HELD``
     - a claim is held because its bin would pass 31 outstanding claims
   * - 6
     - ``ERR_BELOW_ZERO``
     - a release finds a pending compute read count of 0
   * - 7
     - ``ERR_NO_CLAIM``
     - a compute write covers a pixel without claims and is dropped
   * - 8
     - ``ERR_LATE_READ``
     - a compute read finds a pixel written by a later subpass
   * - 9
     - ``ERR_EVENT_LOST``
     - a dispatch event finds the event queue full
   * - 10
     - ``ERR_DISP_CMD``
     - a dispatch command has kind 3

Writing 1 to a flag clears it. A flag whose cause occurs in the same cycle as
the clear stays set.


Slice ports
-----------

Every slice port is clocked by ``clk``. The edges are given for a slice placed
R0 (slices 0 and 2), where the spine edge is east and the outer edge west, and
they swap for the MY placement of slices 1 and 3.

.. list-table:: Clock, reset, test and BIST
   :header-rows: 1
   :widths: 20 7 7 10 56

   * - Name
     - Width
     - Dir
     - Edge
     - Meaning
   * - ``clk``
     - 1
     - in
     - spine
     - core clock, at mid-height
   * - ``rst_n``
     - 1
     - in
     - spine
     - synchronous reset from the top's distribution register, active low
   * - ``scan_en``
     - 1
     - in
     - spine
     - scan shift
   * - ``mbist_mode``
     - 1
     - in
     - spine
     - collar select, static
   * - ``scan_in``, ``scan_out``
     - 24 each
     - in, out
     - spine
     - the slice's scan chains
   * - ``bist_start``
     - 1
     - in
     - spine
     - one-cycle start of all four collars
   * - ``bist_done``
     - 4
     - out
     - spine
     - done levels, bit order as in BIST status bits
   * - ``bist_fail``
     - 4
     - out
     - spine
     - sticky fail bits, same order

.. list-table:: Raster and compute
   :header-rows: 1
   :widths: 20 7 7 10 56

   * - Name
     - Width
     - Dir
     - Edge
     - Meaning
   * - ``rast_req_valid``, ``rast_req_ready``
     - 1, 1
     - in, out
     - spine
     - raster handshake
   * - ``rast_req_end``
     - 1
     - in
     - spine
     - 1 end marker, 0 write
   * - ``rast_req_word``
     - 6
     - in
     - spine
     - word within the slice
   * - ``rast_req_att``, ``rast_req_mask``, ``rast_req_subpass``, ``rast_req_tag``, ``rast_req_data``
     - 1, 4, 6, 8, 256
     - in
     - spine
     - as on the raster port
   * - ``rast_rsp_valid``, ``rast_rsp_ready``
     - 1, 1
     - out, in
     - spine
     - raster response handshake, writes only
   * - ``rast_rsp_tag``, ``rast_rsp_parked``
     - 8, 1
     - out
     - spine
     - the write's tag, and whether it parked
   * - ``cmp_req_valid``, ``cmp_req_ready``
     - 1, 1
     - in, out
     - spine
     - compute handshake
   * - ``cmp_req_kind``
     - 2
     - in
     - spine
     - READ, WRITE or RELEASE
   * - ``cmp_req_word``
     - 6
     - in
     - spine
     - word within the slice
   * - ``cmp_req_att``, ``cmp_req_mask``, ``cmp_req_subpass``, ``cmp_req_release``, ``cmp_req_data``
     - 1, 4, 6, 1, 256
     - in
     - spine
     - as on the links
   * - ``cmp_req_tag``
     - 10
     - in
     - spine
     - ``{link, tag}``
   * - ``cmp_rsp_valid``, ``cmp_rsp_ready``
     - 1, 1
     - out, in
     - spine
     - compute response handshake. ``cmp_rsp_ready`` comes combinationally
       from the top's link-output arbiter, not from a flop (specification,
       section Clock tree)
   * - ``cmp_rsp_kind``, ``cmp_rsp_tag``, ``cmp_rsp_flags``, ``cmp_rsp_err``, ``cmp_rsp_data``
     - 2, 10, 4, 1, 256
     - out
     - spine
     - as on the links, with the ``{link, tag}`` of the request

.. list-table:: Scoreboard operations and reports
   :header-rows: 1
   :widths: 20 7 7 10 56

   * - Name
     - Width
     - Dir
     - Edge
     - Meaning
   * - ``sbop_cmd_valid``, ``sbop_cmd_ready``
     - 1, 1
     - in, out
     - spine
     - operation handshake
   * - ``sbop_cmd_kind``
     - 2
     - in
     - spine
     - CLAIM, CLAIM_END or CLEAR
   * - ``sbop_cmd_bin``
     - 4
     - in
     - spine
     - bin (CLAIM)
   * - ``sbop_cmd_count``
     - 5
     - in
     - spine
     - k, claims to add, 1 to 31 (CLAIM)
   * - ``sbop_cmd_subpass``
     - 6
     - in
     - spine
     - subpass (CLAIM, CLAIM_END)
   * - ``sbop_markers``
     - 7
     - out
     - spine
     - end markers passed in this tile
   * - ``sbop_claim_ends``
     - 7
     - out
     - spine
     - claim ends applied in this tile
   * - ``sbop_retired``
     - 7
     - out
     - spine
     - r+1 once subpass r has retired in this slice
   * - ``sbop_idle``
     - 1
     - out
     - spine
     - queue, pipeline and input buffers empty, no operation pending
   * - ``sbop_clearing``
     - 1
     - out
     - spine
     - clear in progress, also after reset
   * - ``sbop_err_below_zero``, ``sbop_err_no_claim``, ``sbop_err_late_read``
     - 1 each
     - out
     - spine
     - one-cycle error pulses
   * - ``sbop_stat_raster``, ``sbop_stat_compute``
     - 1 each
     - out
     - spine
     - one-cycle pulses, a raster write passed its first check, a compute read or write was checked

.. list-table:: Link feedthrough
   :header-rows: 1
   :widths: 20 7 7 10 56

   * - Name
     - Width
     - Dir
     - Edge
     - Meaning
   * - ``ft_req_in_*``
     - 294 and ready
     - in
     - outer
     - link request from the pins, fields as ``linkN_req_``
   * - ``ft_req_out_*``
     - 294 and ready
     - out
     - spine
     - the same request, one register later, to the crossbar
   * - ``ft_rsp_in_*``
     - 272 and ready
     - in
     - spine
     - link response from the crossbar, fields as ``linkN_rsp_``
   * - ``ft_rsp_out_*``
     - 272 and ready
     - out
     - outer
     - the same response, one register later, to the pins

The slice's raster, compute and operation ports are not ready while ``rst_n`` is
low or while the slice clears, and ``ft_req_in_ready`` follows the same rule, so
a link takes nothing during a clear. In ``mbist_mode`` the raster and compute
ports stay not ready, while the operation port stays usable so that the clear
can run. The slice answers a raster write in cycle 3 and a compute access in
cycle 4 after the transfer at its pins, and each feedthrough adds one cycle.


Latency
-------

.. list-table:: Latency without contention, counted at the top-level pins
   :header-rows: 1

   * - Response
     - Planned
     - Measured (run R06)
     - Limit
   * - raster write, parked or not
     - 6
     - 6
     - 7
   * - compute read data
     - 8
     - 8
     - 9
   * - compute write and release acknowledge
     - 8
     - 8
     - 9

Cycle 0 is the cycle at whose end the request transfers, and the latency is the
first cycle in which the response is valid at the pins. Without contention
means every ready high, no other traffic and no raster hold in the slice. The
stages are listed in the specification, section Latency.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Raster write and compute access on one quad and attachment
     - Fixed by subpass order. A workgroup of subpass s launches after s has
       retired, so it sees every raster write of s and earlier. A raster write
       of a later subpass to a quad that the workgroup claimed parks until the
       claims made before it are released, so the workgroup sees the old data.
       A read of a quad without claims is ordered with raster writes only by
       the slice's arbitration, so its order is free, and its flags and the
       late-read error tell which data it got.
   * - Two raster writes to one pixel
     - Raster order. A write to a pixel that has a parked write parks behind it
       and replays after it.
   * - Raster responses
     - Order free across slices. One slice answers its writes in check order.
       An END response may come before responses of earlier writes.
   * - Raster write to a slice whose pending queue is full
     - Writes to that slice wait in the slice's input buffer. Once it is full
       the raster input stops for every slice, because raster requests leave it
       in order. Compute traffic continues.
   * - End marker and the writes of its subpass
     - Every slice passes the marker behind all writes of its subpass.
   * - Claims and raster writes
     - The claims of s are applied in every slice after its marker of s and
       before any raster write of s+1.
   * - Claims and compute accesses of an earlier subpass on one quad
     - Order free. Claims and releases only add to and take from pc, and a
       claim changes neither lw nor data.
   * - Two workgroups of one subpass writing one quad
     - Order free between links, in issue order within one link. Each pixel
       ends with the data of the write checked last, and both set lw to s.
   * - Workgroups of two subpasses on one bin
     - Never live together. The later one launches only after the earlier
       one's done.
   * - Compute read and write of one quad
     - From two links the order is free, and the read returns the data from
       before or after the write. From one link the order is the issue order.
   * - A release and a parked write on one quad and attachment
     - A release counts down the copy of every entry that parked before the
       release's check. A write that parks after it copies the count as the
       release left it. Only one access passes the check in a cycle, so every
       pair falls in exactly one of these cases.
   * - A release that brings a copy to 0
     - The entry replays in a later cycle, ahead of other traffic, once no
       older entry covers its pixels.
   * - A compute write and its own release flag
     - The write is checked first and the release applied after, so the write
       needs the claim that it releases. A dropped write still releases.
   * - A done and its link's earlier accesses
     - The done takes effect at the dispatcher only after every earlier read,
       write and release of the same link has been answered by its slice.
       Later requests on that link wait behind it.
   * - Launch and responses on one link
     - Order free, by round robin at the link output.
   * - Two dones for one slot
     - The second is dropped with ``ERR_DONE_DEAD``, unless the slot was
       launched again in between, when it ends the new workgroup.
   * - A claim at the limit of 31
     - Held until dones bring the bin's count down, and later claims and claim
       ends wait behind it.
   * - Ring access to a core register during a core reset or the clear that
       follows it
     - Answered with err 1. ``NODE_INFO`` and ``NODE_STATUS`` answer normally.
       An access in flight when the reset acts is answered with err 1 if the
       ring node sees core-ready fall before or together with the
       acknowledge, and then leaves no effect. Otherwise the core made the
       access before the reset, and the answer is err 0 with the value read
       then. A write then took effect before the reset, and the reset sets the
       register back to its reset value. No answer carries err 0 with data
       that the register did not hold, and no write answered with err 1 takes
       effect.
   * - Ring access in the first cycle after a core reset ends
     - Answered with err 1 until core-ready, which rises after the clear, has
       crossed into the ring domain.
   * - Ring reset during a ring request
     - The request is dropped and no response is sent. A write may or may not
       have taken effect. Core traffic is not affected.
   * - Raster TILE and dispatch TILE
     - Either order. Each stops its port. The clear starts once both have
       arrived and the tile has drained, as the specification gives in
       section Tile turnover. The raster TILE response and the TILE event come
       after the clear in either order.
   * - Link requests during a clear
     - Not taken, because ``linkN_req_ready`` is low.
   * - CONTROL written during a tile
     - The credits take effect at the next turnover.
   * - BIST start while a run is in progress
     - Not specified. Software waits for all 17 done bits before it starts
       again.
   * - Error flag cleared while its cause repeats
     - The flag stays set.
