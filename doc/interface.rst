======================
Hailstone-RF interface
======================

This document gives what is seen at the ports and registers of
``hailstone_rf`` and of its quadrant partition ``hrf_quad``, fully enough to
verify the design from it. How the units work and why the numbers are what they
are is in *Hailstone-RF specification*.

Cycle ``k`` is the clock period that ends with rising edge ``k``. A signal is
"high in cycle ``k``" when it is high at that edge. Every input goes straight
into a port register and every output comes straight from a register, so an
input sampled in cycle ``k`` shows at an output in cycle ``k+1`` at the
earliest.

Top ports
=========

``N`` is 0 to 3. Quadrants 0 and 2 sit on the west edge and quadrants 1 and 3
on the east edge, and each quadrant's ports sit beside it. Budgets are maximum
input or output delays from the mean clock arrival at the port registers. The
minimum is 0 for every port. Ports are driven by a ``BUFx2_ASAP7_75t_R`` and
loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 22 24

   * - port
     - dir
     - width
     - clock
     - budget
     - edge
   * - ``qN_disp_valid``
     - in
     - 1
     - ``clk``
     - 333 ps
     - W (N = 0, 2), E (N = 1, 3)
   * - ``qN_disp_ready``
     - out
     - 1
     - ``clk``
     - 333 ps
     - W, E
   * - ``qN_disp_desc``
     - in
     - 64
     - ``clk``
     - 333 ps
     - W, E
   * - ``qN_opnd_valid``
     - out
     - 1
     - ``clk``
     - 333 ps
     - W, E
   * - ``qN_opnd_data``
     - out
     - 1536
     - ``clk``
     - 333 ps
     - W, E
   * - ``qN_opnd_tag``
     - out
     - 24
     - ``clk``
     - 333 ps
     - W, E
   * - ``qN_wb_valid``
     - in
     - 1
     - ``clk``
     - 375 ps
     - W, E
   * - ``qN_wb_ready``
     - out
     - 1
     - ``clk``
     - 375 ps
     - W, E
   * - ``qN_wb_addr``
     - in
     - 10
     - ``clk``
     - 375 ps
     - W, E
   * - ``qN_wb_mask``
     - in
     - 16
     - ``clk``
     - 375 ps
     - W, E
   * - ``qN_wb_data``
     - in
     - 512
     - ``clk``
     - 375 ps
     - W, E
   * - ``qN_ldone_valid``
     - out
     - 1
     - ``clk``
     - 333 ps
     - W, E
   * - ``qN_ldone_addr``
     - out
     - 10
     - ``clk``
     - 333 ps
     - W, E
   * - ``l1_ret_valid``, ``sfu_ret_valid``
     - in
     - 1
     - ``clk``
     - 458 ps
     - S
   * - ``l1_ret_ready``, ``sfu_ret_ready``
     - out
     - 1
     - ``clk``
     - 458 ps
     - S
   * - ``l1_ret_quad``, ``sfu_ret_quad``
     - in
     - 2
     - ``clk``
     - 458 ps
     - S
   * - ``l1_ret_addr``, ``sfu_ret_addr``
     - in
     - 10
     - ``clk``
     - 458 ps
     - S
   * - ``l1_ret_mask``, ``sfu_ret_mask``
     - in
     - 16
     - ``clk``
     - 458 ps
     - S
   * - ``l1_ret_data``, ``sfu_ret_data``
     - in
     - 512
     - ``clk``
     - 458 ps
     - S
   * - ``fill_in_valid``
     - in
     - 1
     - ``clk``
     - 415 ps
     - N
   * - ``fill_in_data``
     - in
     - 576
     - ``clk``
     - 415 ps
     - N
   * - ``fill_out_valid``
     - out
     - 1
     - ``clk``
     - 415 ps
     - S
   * - ``fill_out_data``
     - out
     - 576
     - ``clk``
     - 415 ps
     - S
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - 4.0 ns
     - N
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - 4.0 ns
     - N
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 4.0 ns
     - N
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - 4.0 ns
     - N
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - 
     - 
     - N
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - bounded to the synchronizer
     - N
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in ``func`` and ``mbist``, 1 in ``shift``
     - N
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 2.0 ns in ``shift``, 0 otherwise
     - N
   * - ``scan_in``
     - in
     - 72
     - ``clk``
     - 2.0 ns in ``shift``, 200 ps otherwise
     - N
   * - ``scan_out``
     - out
     - 72
     - ``clk``
     - 2.0 ns in ``shift``, 200 ps otherwise
     - N

Scan bits ``16N+15:16N`` belong to quadrant ``N`` and bits 71 to 64 to the top.
In RTL, ``scan_out[71:64]`` is 0 and ``scan_in[71:64]`` is not read. The
netlist drives them once the flow has stitched the chains.

Quadrant ports
==============

The quadrant's ports carry no prefix. The outer edge faces the die's west or
east edge and the inner edge faces the spine. All are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 20 12 24

   * - port
     - dir
     - width
     - budget
     - edge
     - notes
   * - ``disp_valid``, ``disp_desc``
     - in
     - 1, 64
     - 383 ps
     - outer
     -
   * - ``disp_ready``
     - out
     - 1
     - 383 ps
     - outer
     -
   * - ``opnd_valid``, ``opnd_data``, ``opnd_tag``
     - out
     - 1, 1536, 24
     - 383 ps
     - outer
     -
   * - ``wb_valid``, ``wb_addr``, ``wb_mask``, ``wb_data``
     - in
     - 1, 10, 16, 512
     - 425 ps
     - outer
     - write port 0 (ALU)
   * - ``wb_ready``
     - out
     - 1
     - 425 ps
     - outer
     -
   * - ``ldone_valid``, ``ldone_addr``
     - out
     - 1, 10
     - 383 ps
     - outer
     -
   * - ``lret_valid``, ``lret_addr``, ``lret_mask``, ``lret_data``
     - in
     - 1, 10, 16, 512
     - 400 ps
     - inner
     - write port 1 (load return), no ready
   * - ``lret_credit``
     - out
     - 1
     - 400 ps
     - inner
     - one pulse returns one credit
   * - ``bist_hold``, ``bist_run``, ``bist_clear``, ``bist_ce``, ``bist_we``,
       ``bist_cmp``, ``bist_data``
     - in
     - 1 each
     - 400 ps
     - inner
     - BIST broadcast
   * - ``bist_addr``
     - in
     - 8
     - 400 ps
     - inner
     - BIST broadcast
   * - ``bist_fail``
     - out
     - 16
     - 400 ps
     - inner
     - sticky fail bit of macro ``4 x bank + slice``
   * - ``bist_idle``
     - out
     - 1
     - 400 ps
     - inner
     - registered, quadrant drained
   * - ``clk``
     - in
     - 1
     -
     - inner
     - middle of the edge
   * - ``rst_n``
     - in
     - 1
     - 400 ps
     - inner
     - the top's registered synchronous reset
   * - ``test_mode``
     - in
     - 1
     - static
     - inner
     - 0 in ``func`` and ``mbist``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - 4.0 ns in ``shift``, 0 otherwise
     - inner
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - 4.0 ns in ``shift``, 500 ps otherwise
     - inner
     - ``scan_out`` is 0 in RTL

In the top, ``u_quadN`` connects its unprefixed ports to ``qN_*``, its
``lret_*``, ``lret_credit`` and ``bist_*`` ports to the top's load-return stage
and BIST controller, and its ``scan_in`` and ``scan_out`` to bits
``16N+15:16N``.

Layouts
=======

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - field
     - bits
     - meaning
   * - ``src0``
     - 9:0
     - register of source 0
   * - ``src1``
     - 19:10
     - register of source 1
   * - ``src2``
     - 29:20
     - register of source 2
   * - ``srcv``
     - 32:30
     - bit ``30+s`` is set when source ``s`` is valid
   * - ``reuse``
     - 35:33
     - bit ``33+s`` asks to keep source ``s`` latched after issue, and is
       ignored when source ``s`` is not valid
   * - ``warp``
     - 39:36
     - warp number
   * - ``tag``
     - 63:40
     - returned unchanged on ``opnd_tag``

Registers and data
------------------

A register address has ten bits. Bits 1:0 give the bank and bits 9:2 the entry.
A register is 512 bits, 16 threads of 32 bits, and lane ``i`` of a 16-bit mask
covers data bits ``32i+31:32i``. Bank ``b`` consists of four macros, and slice
``j`` holds bits ``128j+127:128j``. A mask of zero is accepted and leaves the
register unchanged.

Operands
--------

``opnd_data[512s+511:512s]`` is source ``s`` and ``opnd_tag`` is the
descriptor's tag. The 512 bits of a source whose valid bit is 0 are
unspecified. ``opnd_valid`` is high for exactly one cycle for each issued
instruction, and ``opnd_data`` and ``opnd_tag`` hold their values while
``opnd_valid`` is low, except in the quadrant's reset, which clears them. The
port has no backpressure.

Instructions issue oldest ready first. An instruction that waits for a bank can
be passed by a younger one whose sources are all loaded, so operands can leave
in a different order from the descriptors, and the tag tells them apart.

Handshakes
==========

Valid and ready
---------------

The dispatch, ALU writeback and both return channels use valid and ready. A
transfer takes place at every edge at which both are high, and at no other.
The ready comes from a register and does not depend on the same cycle's valid.
A sender may change or withdraw its valid and payload after any edge at which no
transfer took place. Every ready is low while the logic behind the port is in
reset (see "Resets" below for the exact edges), and from the cycle after the
quadrant's or the top's registered copy of ``bist_hold`` rises until the cycle
after it falls.

Dispatch
--------

A descriptor taken in cycle ``k`` is allocated in cycle ``k+1``, always, to a
collector that is free at the start of ``k+1`` or issues in ``k+1``. It never
waits in the port register. A collector that issues in cycle ``k+1`` takes the
new descriptor in the same cycle: the output mux reads the leaving
instruction's slots and tag while the new descriptor, its reuse compare and its
bank requests are registered at the end of ``k+1``. Among the collectors that
are free or issuing, the one that last served the descriptor's warp is taken.
The collector that last served a warp is the one that issued the warp's latest
instruction, as long as it has issued nothing of another warp since.
Otherwise the lowest-numbered free collector is taken, and the issuing one only
when every collector is busy, so that the latches of the warp that has just
issued stay for its next instruction. Its operands are at the pins in cycle
``k+5`` at the earliest, or ``k+3`` when every valid source hits its latch or
none is valid, and without bank conflicts no later than cycle ``k+6``.

``disp_ready`` for cycle ``k`` is registered at the end of cycle ``k-1`` from
three terms, all taken from the quadrant's registers as they load at the end
of ``k-1``:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - term
     - definition
   * - F
     - the number of collectors that hold no instruction at the start of cycle
       ``k``. A collector that issues in ``k-1`` and is not allocated in
       ``k-1`` counts, and one allocated in ``k-1`` does not.
   * - Q
     - the number of collectors that hold an instruction at the start of cycle
       ``k`` whose every valid source has been granted its bank read or has hit
       its latch by the end of ``k-1``. A source held back by a buffered write
       to its register has not been granted. An instruction allocated in
       ``k-1`` whose valid sources all hit, or that has none, counts, also in a
       collector that issued in ``k-1``.
   * - P
     - 1 when ``disp_ready`` is high in cycle ``k-1``, whether or not
       ``disp_valid`` was high, because the valid pin may feed nothing but the
       port register. 0 otherwise.

``disp_ready`` is high in cycle ``k`` when F + Q - P is at least 1 and the
quadrant is not holding for BIST. It is low while the quadrant is in reset,
and may be high from the edge at which its logic leaves reset. Each collector
counted in Q is ready to issue by cycle ``k+1``, and while any collector is
ready one of them issues, so the descriptors of ``k-1`` and ``k`` both find a
collector. Q is a count, not a flag. With four collectors and one descriptor a
cycle in the conflict-free case ``disp_ready`` stays high, and with two
collectors and two warps it is high two cycles in three.

The example has two collectors and descriptors D0, D1, and so on, each with two
valid sources in different banks and no reuse, so each is granted in the cycle
after its allocation and issues two cycles after that. ``disp_valid`` is high
whenever ``disp_ready`` is. C0 and C1 show which descriptor each collector
holds at the end of the cycle, and the last two columns give ``disp_ready``
for the next cycle under the count and under a bare test of "F - P is at least
1 or some collector that has not issued has all its sources granted".

.. list-table::
   :header-rows: 1
   :widths: 8 12 20 20 7 7 7 9 10

   * - cycle
     - taken
     - C0
     - C1
     - F
     - Q
     - P
     - count
     - bare test
   * - 0
     - D0
     - free
     - free
     - 2
     - 0
     - 1
     - high
     - high
   * - 1
     - D1
     - D0 allocated
     - free
     - 1
     - 0
     - 1
     - low
     - low
   * - 2
     -
     - D0 granted
     - D1 allocated
     - 0
     - 1
     - 0
     - high
     - high
   * - 3
     - D2
     - D0 loads
     - D1 granted
     - 0
     - 2
     - 1
     - high
     - high
   * - 4
     - D3
     - D0 issues, D2 allocated
     - D1 loads
     - 0
     - 1
     - 1
     - low
     - high
   * - 5
     -
     - D2 granted
     - D1 issues, D3 allocated
     - 0
     - 1
     - 0
     - high
     - 

At the end of cycle 4 the bare test sees D1 granted and raises ``disp_ready``
for cycle 5, but C1 issues D1 in cycle 5 and is already promised to D3, which
was taken in cycle 4. A descriptor taken in cycle 5 would find no collector in
cycle 6, since C0 issues D2 in cycle 7 and C1 issues D3 in cycle 8. The count
charges D3 against C1 through P and stays low in cycle 5. The last row
follows the count.

A write to register ``R`` that meets the issue cycle of a reused collector
acts on both instructions. Let instruction A, taken in cycle 0 with source
``s`` on ``R`` and reuse flag ``s`` set, issue in cycle 4, and let B of the
same warp, taken in cycle 3 with source ``s`` on ``R``, be allocated to the
same collector in cycle 4. A write to ``R`` on either port, accepted in cycle
``j`` (the cycle at the ``lret`` pins for port 1), then gives the following.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``j``
     - outcome
   * - 1 or 2
     - the write clears A's pending reuse flag on ``R`` before A issues, so no
       latch is armed on ``R``. B misses and reads ``R`` after the write, and
       returns the written value
   * - 3
     - the write is in its port register in cycle 4. It clears A's flag in the
       cycle in which A issues, and B's reuse compare sees the cleared flag and
       is cancelled by the port register as well. B misses, returns the
       written value and keeps its own reuse flag, so it latches the new value
   * - 4 up to B's issue
     - B is older than the write. B hits the latch that A left and returns the
       old value, and the write clears B's pending reuse flag on ``R``, so B
       leaves no latch on ``R``

ALU writeback
-------------

Port 0 has eight write-buffer entries and port 1 four. A writeback taken in
cycle ``k`` is in the port register in ``k+1`` and enters a free port-0 entry
of the write buffer at the end of ``k+1``. An entry freed at the end of a cycle
takes a new write from the next cycle on. ``wb_ready`` for
cycle ``k+1`` is high when the port-0 entries that will be free in ``k+1``,
less one if ``wb_ready`` is high in ``k``, number at least one, and the
quadrant is not holding for BIST. Reset works as for ``disp_ready``.

Load returns
------------

The L1 and shared-function channels each have a two-entry input buffer.
``l1_ret_ready`` and ``sfu_ret_ready`` are high when the buffer will have a free
entry in the next cycle. ``*_ret_quad`` selects the quadrant and ``*_ret_addr``
the register. A channel whose head word targets a full 32-entry queue waits,
and the other channel goes on.

The top sends a word to quadrant ``N`` only while it holds a credit for it. It
holds four after reset, spends one when it grants the staging read for that
quadrant, and gets one back for each ``lret_credit`` pulse, which reaches the
counter through two registers. The quadrant pulses ``lret_credit`` for one
cycle for every port-1 entry that it frees, one pulse a cycle, and counts the
pulses it still owes when several entries free at once. The word reaches all
four quadrants' ``lret_addr``, ``lret_mask`` and ``lret_data``, and only the
addressed quadrant's ``lret_valid`` is high.

A word at a quadrant's ``lret`` pins in cycle ``k`` enters the port register in
``k+1`` and a free port-1 entry at the end of ``k+1``. ``ldone_valid`` is high in
cycle ``k+1``, with ``ldone_addr`` the word's register (``ldone_addr`` has no
meaning while ``ldone_valid`` is low), and at the top
``qN_ldone_valid`` and ``qN_ldone_addr`` show the same in the same cycle.

Every staging macro input comes from a flop beside the macro, so a staging
write or read reaches its macro one cycle after it is granted. A word written
in cycle ``w`` can be read from cycle ``w+1`` on. The return latency is then:

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - event
     - cycle
   * - return taken on ``l1_ret`` or ``sfu_ret``
     - 0
   * - staging write granted, as the word leaves the input buffer
     - ``w``, 1 at the earliest
   * - word in the staging macro
     - end of ``w+1``
   * - staging read granted, and the quadrant's credit spent
     - ``r``, ``w+1`` at the earliest
   * - word at the quadrant's ``lret`` pins, its ``lret_valid`` high
     - ``r+4``
   * - ``ldone_valid`` and ``qN_ldone_valid`` high
     - ``r+5``

In the best case a return taken in cycle 0 is at the quadrant's pins in cycle 6
and on ``qN_ldone`` in cycle 7.

Fill bus
--------

``fill_out_valid`` in cycle ``k+1`` equals ``fill_in_valid`` in cycle ``k``.
``fill_out_data`` is ``fill_in_data`` of the last cycle in which
``fill_in_valid`` was high. The fill station has no reset and no backpressure,
and keeps running through either reset and through BIST. ``fill_out_valid``
is defined from the first clock edge on, and ``fill_out_data`` from the first
edge at which ``fill_in_valid`` was high.

Ring
====

Frames
------

A ring frame is a run of bytes on ``ring_in_data`` with ``ring_in_valid`` high.
Frames are separated by at least one cycle with ``ring_in_valid`` low. A frame
has four bytes.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - byte
     - field
     - meaning
   * - 0
     - hop
     - bit 7 is the reply flag. A request has bit 7 = 0 and its hop count in
       bits 6:0, and a reply is 0x80
   * - 1
     - cmd
     - 0x01 read, 0x02 write, any other value does nothing
   * - 2
     - addr
     - register address
   * - 3
     - data
     - write data, ignored by a read

Every byte leaves on ``ring_out`` one ``ring_clk`` cycle after it arrives. A
reply passes unchanged, and a request with a nonzero hop count passes with the
count decremented by one. A request with a hop count of zero is taken by this
node, which sends the reply ``[0x80][cmd][addr][data']`` in its place, byte for
byte in the same cycles. ``data'`` is the register's value for a read, looked
up when the address byte arrives, and the request's data byte for a write and
for any other command. A write is executed at its fourth byte.

A taken frame that has fewer than four bytes executes nothing, and what the
node sends for it is unspecified but never a request. Bytes after the fourth
of a taken frame are discarded. The forwarding stage finds frame starts by
itself, and its state clears in any idle cycle, so it starts parsing only after
it has seen ``ring_in_valid`` low. It has no reset. While the command unit is in
reset, a taken frame is discarded (``ring_out_valid`` stays low for its bytes)
and nothing is executed, so a frame is never executed by a node that it is not
addressed to, whichever node is in reset.

As an example, a host two nodes before ours starts BIST with the request
``[0x02][0x02][0x00][0x01]``. The first node sends ``[0x01]...`` on, the second
``[0x00]...``, and ours replies with ``[0x80][0x02][0x00][0x01]``.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - addr
     - name
     - access
     - bits
   * - 0x00
     - CTRL
     - W, reads 0
     - bit 0 START BIST, bit 1 REFRESH results, START if both are set. A
       write while ``STATUS.cmd_busy`` is set, or with neither bit set, does
       nothing.
   * - 0x01
     - STATUS
     - R
     - bit 0 ``cmd_busy`` (command handshake in progress), bit 1 ``done``,
       bit 2 ``busy``, bit 3 any fail bit set
   * - 0x02 to 0x0A
     - RESULT0 to RESULT8
     - R
     - RESULT\ ``k`` holds fail bits ``8k+7:8k``
   * - 0x0B
     - ID
     - R
     - 0x48
   * - other
     -
     - R
     - read 0

Writes to read-only addresses do nothing but still get their reply. ``busy``
is set while the controller drains or runs. START sets ``busy`` and clears
``done`` and the fail bits, and the end of the run clears ``busy`` and sets
``done`` with the new fail bits. A main reset clears all three. The results
belong to a finished run when ``done`` is 1 and ``busy`` is 0. A START while
BIST is busy is ignored.

Crossings with the main domain
------------------------------

A CTRL write crosses to the main domain on a four-phase request and acknowledge
with a one-bit opcode (START or REFRESH). The ring side holds the opcode in a
flop while its request is high, drops the request when its synchronized
acknowledge is high, and starts a new command only when its request is low and
its synchronized acknowledge is low. ``cmd_busy`` is set from the write until
that holds. The main side synchronizes the request in two flops. When the
synchronized request is high and its acknowledge is low, it captures the opcode,
executes it and raises the acknowledge, and it drops the acknowledge when the
synchronized request is low.

The results cross the other way on a second four-phase handshake. The main side
holds ``{done, busy, fail[71:0]}`` in a publish register that stays stable while
its request is high, raises the request only when its synchronized acknowledge
is low, and drops it when the synchronized acknowledge is high. When the ring
side's synchronized request is high and its acknowledge is low, it copies the
publish register into STATUS and RESULT and raises the acknowledge, and it drops
the acknowledge when the synchronized request is low. The main side publishes
after every main reset, when BIST starts, when it ends, and on REFRESH. A
publish wanted while one is in progress waits and then goes with the newest
values. After a main reset the first publish also waits 63 ``clk`` cycles, more
than three ring clocks, so that the ring side has seen the old request fall
before the publish register changes.

BIST
====

Broadcast
---------

The controller drives every quadrant with the same signals. Each is registered
at the controller and again at the quadrant's port.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - signal
     - width
     - meaning
   * - ``bist_hold``
     - 1
     - high from START until the run ends. ``disp_ready`` and ``wb_ready`` are
       low from the cycle after the quadrant's copy rises until the cycle after
       it falls
   * - ``bist_run``
     - 1
     - the collars own the macros while the quadrant's copy is high. When it
       falls, every reuse latch is cleared
   * - ``bist_clear``
     - 1
     - a one-cycle pulse that clears every sticky fail bit
   * - ``bist_ce``
     - 1
     - macro enable of this operation
   * - ``bist_we``
     - 1
     - write when high, read when low
   * - ``bist_cmp``
     - 1
     - compare the data of this read
   * - ``bist_data``
     - 1
     - data background, written as ``{128{bist_data}}`` and expected on a read
   * - ``bist_addr``
     - 8
     - entry of this operation

The collar drives every macro of the quadrant from the port registers (enable,
write enable, address, and write data ``{128{bist_data}}``). For a read with
``bist_cmp`` = 1, the collar registers the expected bit and compares all 128
bits of the read data in the next cycle, and any mismatch sets the macro's
sticky fail bit. ``bist_fail[i]`` comes straight from the sticky bit of macro
``i = 4 x bank + slice``.

A staging collar's mux sits in front of the macro input flops, so each of its
operations reaches the macro one cycle after it passes the mux. Its compare of
the 64 read bits follows one cycle later with the read, two cycles after the
operation passes the mux.

``bist_idle`` is registered and is high when the quadrant's copy of
``bist_hold`` is high, ``disp_ready`` and ``wb_ready`` are low, the dispatch
and both write port registers are empty, no collector is busy, the write buffer
is empty, no credit is owed and the operand output will not change.

Sequence
--------

On START (ignored unless idle) the controller drops ``l1_ret_ready`` and
``sfu_ret_ready`` and raises ``bist_hold``. It waits until both input buffers,
every staging queue, the staging macros' input flops (no write or read enable
set) and the read and distribution registers are empty, every credit counter
is 4 and all four ``bist_idle`` are high. It then pulses
``bist_clear``, raises ``bist_run`` and runs March C- at one operation a cycle
over addresses 0 to 255: up(w0), up(r0, w1), up(r1, w0), down(r0, w1),
down(r1, w0), up(r0). Every read is compared. The staging macros take part at
addresses below 128 (read and write address ``addr[6:0]``, write mask all ones)
and compare 64 bits. After the last compare it drops ``bist_run``, then
``bist_hold``, sets ``done`` and publishes. The March takes 2,560 cycles.
Afterwards every register and staging entry reads zero and no reuse latch is
valid.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - macro
     - index
     - example
   * - quadrant ``N``, bank ``b``, slice ``j``
     - ``16N + 4b + j``
     - quadrant 1, bank 2, slice 3 is 27, RESULT3 bit 3
   * - staging macro ``k`` (return bits ``64k+63:64k``)
     - ``64 + k``
     - staging macro 5 is 69, RESULT8 bit 5

Resets
======

The main reset
--------------

Let edge 0 be the first ``clk`` edge that samples ``rst_n`` low. The top's
synchronizer output falls after edge 1, so the top's readies load 0 at edge 2.
The top's logic reset, which is also the quadrants' ``rst_n``, falls after edge
2, and the top's logic loads its reset values at edge 3. In the quadrant, the
port register of ``rst_n`` falls after edge 3 and the readies load 0 at edge 4,
and the quadrant's logic reset falls after edge 4 and its logic loads its reset
values at edge 5. A level is in reset from the edge at which its logic loads
its reset values until it loads its first values out of reset. Since every
ready is already low at that first edge, the last transfer before a reset takes
place at edge 2 at a top port or edge 4 at a quadrant port at the latest, and
it is lost with the other transfers in flight.

Release is counted the same way from edge 0', the first edge that samples
``rst_n`` high. The top's logic loads its first values out of reset at edge 3'
and the quadrant's at edge 5', and a ready may be high at those edges, so the
first transfer can take place at edge 3' at a top port and at edge 5' at a
quadrant port, and it must work. ``rst_n`` must be low for at least 16 edges.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - port
     - effect of a main reset alone
   * - ``qN_disp``
     - ``disp_ready`` is low while the quadrant is in reset. Descriptors in the
       port register or in a collector are lost and never issue
   * - ``qN_opnd``
     - ``opnd_valid`` is low while the quadrant is in reset
   * - ``qN_wb``
     - ``wb_ready`` is low while the quadrant is in reset. A write in the port
       register or the write buffer may or may not have reached the register
       file
   * - ``qN_ldone``
     - low while the quadrant is in reset. A word announced just before the
       reset may still be lost
   * - ``l1_ret``, ``sfu_ret``
     - ready is low while the top is in reset. Words in the input buffers, the
       staging queues and the read pipeline are lost
   * - ``lret`` link
     - no word reaches a quadrant in reset. Credit counters return to 4 and
       owed credits to 0
   * - BIST
     - the controller returns to idle with ``done`` and the fail bits at 0. A
       run in progress stops, and the macro contents are then undefined
   * - fill bus
     - unaffected
   * - ring
     - forwarding is unaffected. STATUS and RESULT keep their old values until
       the zero publish arrives, which leaves the main side 63 cycles after the
       reset ends and then takes the crossing (a few ring cycles). A command
       whose ring request is still high when the main reset ends is executed
       after it, once the same 63-cycle wait has passed, and a START then
       begins a new run
   * - register file, staging macros
     - contents kept

The ring reset
--------------

The ring reset is synchronized on the ring clock after the test clock mux. Its
synchronizer output falls after the edge that follows the one that samples
``ring_rst_n`` low, and from then on the forwarding stage discards taken frames.
The command unit loads its reset values at the second ``ring_clk`` edge after
the one that samples ``ring_rst_n`` low, and its first values out of reset at
the second edge after the one that samples it high. ``ring_rst_n`` must be low for at least 4 ``ring_clk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - port or unit
     - effect of a ring reset alone
   * - ``ring_in``, ``ring_out``
     - every frame is forwarded as before. A frame taken while the command unit
       is in reset is discarded and executes nothing
   * - STATUS, RESULT
     - read 0 until the next publish, which REFRESH requests
   * - command handshake
     - the ring half is cleared. A command in flight may or may not be executed
   * - publish handshake
     - the ring half is cleared. A publish in flight is captured after the
       reset, because the request is still high and the acknowledge is low
   * - main domain
     - unaffected, and a BIST run goes on

Both handshakes recover from either reset alone and from both together. A port
may be used in the first cycle after its logic leaves reset, and that access
must work.

At power-up, ``ring_rst_n`` must be asserted no later than ``rst_n`` is
released. Until then the ring half of the command handshake holds its
power-up value, and the main side cannot tell a high request from a command
pending across a main reset, so it executes it as START or REFRESH once the
63-cycle wait after the main reset has passed. With the clocks running, the
ring reset clears the request within about three ring clocks, well inside that
wait.

Scan
====

In ``shift``, ``test_mode`` is 1 and the ring domain is clocked from ``clk``.
Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``, chains 16N to 16N+15
through quadrant ``N`` and chains 64 to 71 through the top. The ring-domain flops
form one segment of chain 71, with a lockup latch at each end. The two stages of
each synchronizer follow each other in their chain, first then second, and no
chain ends on a first stage. Capture paths between the main and ring domains
are timed at 10 ns in ``shift``.

Ordering
========

Ages decide every order inside a quadrant. A descriptor's age is its dispatch
handshake cycle, an ALU writeback's age is its handshake cycle, and a
load-return word's age is the cycle in which it is at the quadrant's ``lret``
pins. In one cycle, writes are older than reads, and port 0 is older than
port 1. The testbench checks every outcome below and leaves the free cases
unchecked.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - read of R and an older or same-cycle write to R on either port
     - the read returns the written value
   * - read of R and a younger write to R
     - the read returns the old value
   * - two writes to R
     - applied in age order, lane by lane
   * - ALU writeback and load return to R in the same cycle
     - port 0 first, then port 1, lane by lane
   * - partial write to R
     - read, merged by lane and written, with no other write to R in between
   * - reuse hit on R and a write to R in a write port register in the
       allocation cycle
     - the hit is cancelled and the source is read from the bank after the
       write
   * - reuse latch or pending reuse flag on R, and a later write to R
     - the latch and every pending reuse flag on R are cleared, so the next
       read of R goes to the bank
   * - load return to R and a read of R
     - the new value if the read was taken in the cycle of ``qN_ldone`` or
       later, the old value if it was taken before the return's ``l1_ret`` or
       ``sfu_ret`` handshake, and free in between
   * - two load returns to R in flight
     - free, since the scheduler keeps one load a register in flight
   * - two reads of one bank in one cycle
     - the oldest collector's read first, lowest slot first
   * - a read and a write that can wait, on one bank
     - the read first
   * - an urgent write and a read on one bank
     - the read first, unless a read kept an urgent write of that bank from
       it in the previous cycle, and then the oldest urgent write first
   * - two collectors ready to issue
     - the oldest issues
   * - descriptors of one warp
     - operands may leave out of dispatch order when an older one waits for a
       bank
   * - returns on ``l1_ret`` and ``sfu_ret`` in one cycle
     - both are taken when ready. Staging writes alternate round robin among
       the channels whose head word's queue has room
   * - staging reads for several quadrants
     - round robin among quadrants with a queued word and a credit
   * - two words of one channel
     - reach the staging queue in order
   * - several port-1 entries freed in one cycle
     - one ``lret_credit`` pulse a cycle until all are returned
   * - START and traffic
     - every transfer taken before the readies fell completes before the
       March, and the fill bus keeps running
   * - START while BIST is busy, or a CTRL write while ``cmd_busy``
     - ignored
   * - REFRESH or a new result while a publish is in flight
     - waits, then publishes the newest values
   * - ring frames at the node
     - leave in arrival order, one ``ring_clk`` cycle later
