==========================
Hailstone-RF specification
==========================

Hailstone-RF is the operand register file and collector array of one GPU
streaming multiprocessor (SM). Four identical quadrant partitions each serve
one warp scheduler. Each holds a 64 KB register file, the operand collectors
that gather three sources an instruction, a bank arbiter with its crossbar,
and two write ports. A vertical spine between the quadrants holds the top's
own logic: the load-return staging buffer, the memory BIST controller, the
configuration ring node and the register station of the SM's fill bus. The
block is built in ASAP7 and runs at 1.2 GHz at the slow corner (SS, 0.63 V,
100 C).

The signals at the ports, the descriptor and data layouts, the ring frames and
registers and every ordering rule are given in *Hailstone-RF interface*. This
document explains how the design works and derives its sizes, budgets and
margins.

Levels and clocks
=================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - level
     - module
     - instances
   * - top
     - ``hailstone_rf``
     - one
   * - quadrant partition
     - ``hrf_quad``
     - ``u_quad0`` (NW, R0), ``u_quad1`` (NE, MY), ``u_quad2`` (SW, MX),
       ``u_quad3`` (SE, R180)

One ``hrf_quad`` layout is placed four times in the orientations listed.
Its size parameter ``COLLECTORS`` (default 4, range 2 to 4) is set in the
module's own default, because the top instantiates it without overrides.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - clock
     - port
     - period
     - modes
   * - main
     - ``clk``
     - 0.833 ns (10 ns in ``shift``)
     - ``func``, ``mbist``, ``shift``
   * - ring
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ``func``, ``mbist``

The main clock is half the 2.4 GHz memory-fabric clock, so load returns cross
synchronously. In ``shift`` (``test_mode`` = 1) a test clock mux clocks the ring
domain from ``clk``, so every scan chain shifts on one clock. Setup is signed
off at SS and hold at SS and FF, with 25 ps of setup and 8 ps of hold
uncertainty. The three modes are:

``func``
   Normal operation, ``test_mode`` = 0 and ``scan_en`` = 0.

``mbist``
   The same pins, while the BIST collars own the macros.

``shift``
   Scan shift and capture at 10 ns, ``test_mode`` = 1, ``scan_en`` free.

The quadrant partition
======================

A quadrant takes one 64-bit descriptor a cycle from its warp scheduler, reads
up to three source registers and sends them as 1,536 bits with the
instruction's 24-bit tag to the lane ALUs. Results come back on write port 0
from the ALUs and on write port 1 from the top's load-return stage.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - contents
   * - dispatch port
     - descriptor port register and the registered ``disp_ready``
   * - collectors
     - ``COLLECTORS`` of them, each with a descriptor, three 512-bit slots and
       per slot a reuse latch (valid bit and register tag)
   * - bank arbiter
     - one arbiter per bank, one access per bank per cycle
   * - banks
     - four banks of 256 x 512 bits, each built from four ``fakeram_256x128``
       macros behind ``hrf_sram_256x128`` wrappers with their BIST collars
   * - crossbar
     - four independent 128-bit slices, each from the four macros of that
       slice to that slice's bits of the twelve slots
   * - write path
     - port 0 (ALU) and port 1 (load return) port registers, a twelve-entry
       write buffer drained per bank, read-merge-write for partial masks
   * - issue stage
     - oldest ready collector, ``COLLECTORS``:1 mux and the 1,561-bit operand
       output register

Register address ``R`` has ten bits. Its low two bits select the bank and the
other eight the entry, so consecutive registers fall in different banks. Slice
``j`` of a bank holds bits ``128j+127:128j`` of every register.

Collectors and dispatch
-----------------------

A descriptor goes to the free collector that last served the same warp, if that
one is free, and otherwise to the lowest-numbered free collector. Keeping a warp
on its own collector keeps its reuse latches. A collector that issues in the
allocation cycle counts as free for the warp's own collector, since it can take
the new descriptor in that cycle (see "Pipeline"). For a descriptor of another
warp it is taken only when no collector is idle, so that the latches of the
warp that has just issued stay for its next instruction.

``disp_ready`` is registered and is high only when the next descriptor is sure
to find a collector in the cycle after it is taken, so a descriptor never waits
in the port register. The rule is a count made at the end of each cycle for the
next one. We start from the collectors that will be free at the start of the
next cycle. To those we add every collector whose instruction has not issued
yet and has had each of its sources granted or hit by the end of the current
cycle, because each of them is ready to issue within two cycles, and while any
collector is ready one of them issues. We then take one off when ``disp_ready``
is high in the current cycle, because the descriptor taken in this cycle may
use one of the collectors just counted. ``disp_ready`` is high in the next
cycle when at least one remains. The exact terms are in *Hailstone-RF
interface*, section "Dispatch".

A bare test of whether some collector has all its sources granted is not
enough. At two collectors a collector granted two cycles ahead issues in the
cycle after next and is already promised to the descriptor taken in the
current cycle, so the next descriptor would find no collector. Counting the
granted collectors one by one and charging the current cycle's descriptor
against them closes that hole, and it is also what lets two collectors reach
two thirds of an instruction a cycle. Because the count needs the grants of
the current cycle, it sits behind the arbitration loop and must meet timing
there. A descriptor queue at the port is not used instead, because a
descriptor waiting in it would escape the writeback clear and the write-hold
rules (RV-2 in the design review).

Compiler reuse flags work per slot. When an instruction issues, slot ``s``
keeps its value latched, tagged with source ``s``'s register, only if the
instruction set reuse flag ``s``. The next instruction in the same collector
whose source ``s`` names that register hits and reads no bank. Every other
valid source misses and requests its bank.

A write to register ``R`` on either port clears every latch on ``R`` and every
pending reuse flag on ``R`` of an instruction still held in a collector, so
that an instruction in flight cannot latch a value that is already stale. The
clear works from the write port register in the cycle after the write is
accepted, in the same cycle as any issue, and a descriptor allocated in that
cycle already misses. That descriptor keeps its own reuse flag, since the write
is older and the descriptor's read comes after it, so the value it latches is
the new one. No pin drives more than its port register, which is
what let the writeback compare close (DR-11 in the design review).

Pipeline
--------

Cycle 0 is the dispatch handshake at the pins. Without bank conflicts an
instruction moves as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - ``disp_valid`` and ``disp_ready`` are high, and the descriptor enters the
       port register at the end of the cycle
   * - 1
     - collector allocation, reuse compare, bank request bits registered
   * - 2
     - per-bank arbitration, and the grant drives the macro address and enables
       through the collar mux (the macro captures at the end of the cycle)
   * - 3
     - macro read data, crossbar, slot registers load at the end of the cycle
   * - 4
     - issue select, output mux, operand output register loads
   * - 5
     - ``opnd_valid`` is high at the pins

That is five cycles against the limit of six. Bank arbitration, the grant and
the slot-state update form one single-cycle loop, so the arbiters are placed
centrally to the sixteen macros that they drive. The crossbar gets no stage
of its own, and the bank address is not registered. The spare sixth cycle is
deliberately left unused. A registered bank address would move the bank read
to cycle 4, so the collector would again be held for four cycles, and the
grants that the ready count reads would come a cycle later. The quadrant's
SRAM input paths must therefore keep their 40 ps of setup slack at SS with the
collars, the hold cells and the ready count's load on the grant nets (RV-3 in
the design review). An instruction whose sources all hit, or are not valid, is
ready in cycle 2 and may issue in that cycle.

A collector is allocated in cycle 1 and holds the instruction in cycles 2 to
4. In its issue cycle, cycle 4, it can already take the next descriptor, so
without conflicts it serves one instruction every three cycles. The issue
cycle is shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - leaving instruction
     - new instruction (taken at the pins in cycle 3)
   * - 4
     - issue select, the output mux reads its slots and tag, and the operand
       output register loads at the end of the cycle
     - allocation, reuse compare and bank requests, registered at the end of
       the cycle
   * - 5
     - operands at the pins
     - arbitration, the earliest grant
   * - 6
     -
     - the earliest slot load, at the end of the cycle

The old operands have left the slots before any new read data arrives, so the
slots need no second copy. A slot whose source hits in cycle 4 simply keeps the
value that the leaving instruction latched. The reuse compare in cycle 4 sees
the latches that the leaving instruction arms as it issues, that is its sources
and its reuse flags after any clear. A write in a write port register in cycle
4 therefore acts on both instructions as in any other cycle. It clears the
leaving instruction's pending reuse flag on its register, so no latch is armed
on it, and the cancel term of the compare makes the new instruction miss and
read the bank after the write. The outcomes for each acceptance cycle of the
write are listed in *Hailstone-RF interface*, section "Dispatch".

Banks and the write buffer
--------------------------

Each bank makes one access a cycle. Reads have priority over writes that can
wait, so writes are held in a twelve-entry write buffer (entries 0 to 7 for
port 0 and 8 to 11 for port 1) and drain into banks that no read uses in that
cycle. Order follows age, which is the acceptance cycle at the ports. A write
is held while an older instruction still has to read its register, and a
younger read of a register waits for the older write to it. A write becomes
urgent when a waiting read needs it or when all of its port's entries are
full. An urgent write, or merge read, that meets a read on its bank lets the
read go first once, and the bank's urgent candidate of the next cycle then
takes the bank ahead of reads. A write with a partial lane mask
first reads its entry, merges the new lanes in the next cycle and then writes
the whole register in a later grant, with no other write to that register in
between. One partial entry at a time, the merge owner, makes its merge read.
The owner is chosen a cycle ahead, as the oldest eligible partial entry that
is urgent, or the oldest eligible partial entry when none is. It keeps
ownership until its merge read is granted, unless it is not urgent while an
eligible partial entry is, which then becomes the owner. The choice takes
urgency from registers (the waiting bits and the full ports), so it sees a
new urgency one cycle later than the arbiters do. An urgent partial write
therefore never waits for the merge read of one that is not urgent, which in
a bank that reads keep busy might never be granted. A read that waits for a partial write in a bank with
no other access has its operands at the pins 9 cycles after its dispatch
(merge read in cycle 3, merge in 4, full write in 5, its own read in 6), and
no later than 12 cycles after it when the merge read, the full write and the
read each yield once.

A few rules of timing within a cycle keep the buffer from hanging, and the
pipeline model needed each of them:

* An entry filled in cycle ``k`` waits for the older readers of its register,
  but not for a slot whose read is granted in that same cycle, because nothing
  would clear that bit later.
* A collector allocated in cycle ``k`` waits for the buffered writes to its
  sources, but not for an entry that is written to its bank in that same cycle.
  Otherwise the bit would stay set on a free entry, and the collector would
  hang, or, once the entry was refilled by a younger write, wait for that one
  and read the younger value.
* An entry freed at the end of cycle ``k`` takes a new write from cycle ``k+1``
  on, which is what the ready counts.
* A read's wait for a partial write ends when the entry is freed after its full
  write, not at its merge read.
* The hit compare sees the latches as they were at the start of the cycle, and
  the clear from the write port registers takes effect at its end. The cancel
  term of the hit compare, which must cover both port registers, is what keeps
  a descriptor from hitting a latch that the write is about to clear.
* Merge data loads the entry in the cycle after its read, and the merged entry
  may be granted its write from the cycle after that.

We let the read go first once because the lost issue slots of the sustained
workload came from two late instructions close together, never from one.
While the other three collectors keep their pace, four collectors absorb one
late instruction however long it waits, since three of them alone issue one
instruction a cycle. A write that is urgent because a read waits for it
already has one late instruction behind it, and taking the bank from a
younger collector's read made that collector late too. An example from the
workload run of quadrant 3 follows. A load return with a partial mask filled
entry 8 of bank 3 and made its merge read, and a collector allocated two
cycles later waited for it. When the merged entry became urgent it took bank
3 from the next collector's read, both instructions were late, nothing was
ready two cycles later, and ``disp_ready`` fell for a cycle. Yielding once
costs the waiting collector one more cycle and keeps the other on time. The
yield is registered in the arbiter and lasts one cycle, so a write is never
held off for more than one cycle by reads, and under a stream of urgent
writes to one bank the writes and the reads take turns.

Each bank's arbiter chooses from registered state only (the slots' request
bits, the entries' request and urgent bits, a registered matrix of entries
with the same address, the ages and the bank's own yield bit), and no bank's choice depends on
another's in the same cycle. That keeps the arbitration loop inside one cycle
at 1.2 GHz.

Port 0 has a registered ``wb_ready``. Port 1 is the load-return link from the
top, which reaches it through two register stages, so it runs on credits
instead of a ready. The top starts with four credits per quadrant, spends one
for each word it sends, and gets one back for each ``lret_credit`` pulse, which
the quadrant sends when it frees a port-1 entry. One cycle after a load-return
word is at the quadrant's ``lret`` pins, the quadrant pulses
``qN_ldone_valid`` with the word's register address. The scheduler releases a
load's scoreboard entry on that pulse, because a return can sit in the staging
buffer for many cycles after ``l1_ret`` or ``sfu_ret`` took it.

Collector count and throughput
------------------------------

Collectors are the quadrant's sizing parameter. A collector without conflicts
serves one instruction every three cycles, because it takes its next
descriptor in its issue cycle. Four collectors can therefore serve 4/3 of an
instruction a cycle, a third more than one descriptor a cycle brings, and a
one-cycle stall of one instruction (a read that waits for a buffered write to
its register, or a full port-0 buffer) no longer costs a dispatch.

Whether source 0 hits depends on the warp that a collector last served. When
every collector is kept busy, collectors are taken in the order in which they
issue, so a descriptor takes the collector of the descriptor ``COLLECTORS``
places before it. That collector last served the same warp when the number of
warps in rotation divides ``COLLECTORS``. Otherwise source 0 misses and the
instruction needs three bank reads. Source 0's bank is then one of the two
banks of sources 1 and 2 half of the time, which costs a second grant cycle, so
the collector is held for 3.5 cycles on average. At two collectors and two
warps the ready count lets in two descriptors every three cycles, each warp
comes back to its own collector in that collector's issue cycle, and source 0
hits.

The expected figures below are the lesser of one instruction a cycle and the
collectors divided by the average period. They leave out reads of different
collectors that meet at one bank, which only the cases with misses see often,
so those figures are upper bounds. The first-pass column was measured on the
earlier pipeline, in which a collector was held for four cycles.

.. list-table::
   :header-rows: 1
   :widths: 13 11 12 12 22 15 15

   * - ``COLLECTORS``
     - warps
     - source 0
     - period
     - expected instructions a cycle
     - first pass
     - measured
   * - 4
     - 4
     - hits
     - 3
     - 1 (``ipc_milli`` at least 1000)
     - 0.985
     - to be measured
   * - 4
     - 2
     - hits
     - 3
     - 1
     -
     - to be measured
   * - 3
     - 4
     - misses
     - 3.5
     - at most 3 / 3.5 = 0.86
     -
     - to be measured
   * - 3
     - 2
     - misses
     - 3.5
     - at most 3 / 3.5 = 0.86
     -
     - to be measured
   * - 2
     - 4
     - misses
     - 3.5
     - at most 2 / 3.5 = 0.57
     - 0.44
     - to be measured
   * - 2
     - 2
     - hits
     - 3
     - 2/3
     -
     - to be measured

The planned size of four collectors meets the workload target with a third of
its collector capacity spare. At two collectors and two warps a quadrant gives
two thirds of an instruction a cycle, close to the requirement's figure of
about 0.7 for the smallest size.

The table assumes that writes never take a bank from a read. The sustained
workload makes one full-mask ALU writeback a cycle into a random bank, while
each instruction's two reads keep two banks busy, so on average two banks a
cycle are free for writes. When several writebacks in a row land in banks that
the reads keep using, the port-0 entries fill, and the oldest becomes urgent
and delays a read by one cycle. On the first pipeline, with four port-0
entries as first planned, the bench's workload run measured ``ipc_milli`` 961,
because the port was full in about 4% of the cycles. Port 0 therefore has eight
entries, and port 1 keeps four, matching its four credits. That run then
measured 985. The rest of the loss came from reads of registers whose write was
still in the buffer (11 to 19 such sources a quadrant in the 2,000 counted
cycles), each of which cost a dispatch because no collector was spare. Such a
read still waits a cycle, but the spare collector capacity now absorbs it.

With the collector reused in its issue cycle, the workload run measured
``ipc_milli`` 997 (2 slots lost in quadrant 0, 6 in quadrant 2 and 2 in
quadrant 3). Every lost slot followed two late instructions a few cycles
apart. Most often a read waited for a partial load-return write (merge read,
merge load, full write), and that write, once urgent, took its bank from a
younger collector's read. In quadrant 2 one bank carried most reads and most
writebacks for some 20 cycles, both port queues filled, and the urgent writes
took reads in several cycles running. With the one-cycle yield of urgent
writes (see "Banks and the write buffer") the run measures 999, with quadrant
0 at 1998, quadrant 1 at 1999, quadrant 2 at 2000 and quadrant 3 at 1999
instructions in the 2,000 counted cycles. It still misses the target of 1000.
Over the bench's seeds 1 to 9 of the workload the lost slots of all four
quadrants fell from 66 to 41. Choosing the merge owner among urgent partial
entries first (see "Banks and the write buffer") leaves seed 1 unchanged and
loses 42 slots over the nine seeds, one more at seed 5.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - arbitration of urgent writes
     - ``ipc_milli``
     - least over seeds 1 to 9
     - slots lost over seeds 1 to 9
   * - ahead of reads
     - 997
     - 997
     - 66
   * - ahead of reads after a one-cycle yield, oldest partial entry as merge
       owner
     - 999
     - 997
     - 41
   * - the same, merge owner chosen among urgent partial entries first
     - 999
     - 997
     - 42
   * - the one-cycle yield, with every merge read urgent
     - 997
     - 997
     - 59
   * - the one-cycle yield, with only the oldest entry of a full port urgent
     - 998
     - 997
     - 39

The third row is the RTL. The last two rows were trials on the oldest-entry
owner and are not in the RTL. The remaining losses are
of the same two kinds. A read that waits for a partial write needs four bank
cycles of one bank (merge read, full write, its own read and the younger
read), so one of two instructions is late by two cycles or more, and a bank
that carries more than one access a cycle for a stretch delays reads whatever
the order.

The top
=======

Load-return stage
-----------------

The L1 and the shared-function unit each return 512-bit words on their own
valid/ready channel, with a quadrant number, a register address and a lane
mask. Each channel has a two-entry input buffer whose entries are the port
registers. The stage writes one word a cycle into the staging buffer, round
robin between the channels whose head word's queue has room, and reads one word
a cycle out, round robin among the quadrants that have a queued word and a
credit.

The staging buffer holds 128 entries of 512 bits in eight
``fakeregfile_128x64`` two-port macros behind ``hrf_sram_128x64_2p`` wrappers,
split into four queues of 32 entries, one a quadrant (entry = quadrant x 32 +
pointer). Each entry's address and mask live in flops.

Every staging macro input (write enable, write address and data, read enable
and read address) comes from a flop placed beside its macro, and the collar
mux sits in front of that flop. Each input path is then one flop and a short
wire with most of a cycle of slack, and the hold cells that the macro's 50 ps
hold time needs sit on that path alone. On the first pass the read address was
formed from the queue pointers in the grant cycle, so short paths (a pointer
bit through the select) and long paths (the round-robin grant) met at the macro
pin, the hold cells on the short ones also delayed the long ones, and the
inputs kept only 10.1 ps of setup slack at SS against the 40 ps required.

The flops cost one cycle each way. A word popped from an input buffer in cycle
``w`` is written into its flops at the end of ``w`` and is in the macro at the
end of ``w+1``. The queue counts the word as occupied from cycle ``w+1``, as
before, and a read can be granted from that cycle on, because its address
reaches the macro at the end of ``w+2``, after the write. A read granted in
cycle ``r`` reaches the macro at the end of ``r+1``, and its data loads the
register at the buffer at the end of ``r+2``. A second register near the
spine's midpoint drives the word to all four quadrants, so it is at the
quadrant's ``lret`` pins in cycle ``r+4`` with only the addressed quadrant's
``lret_valid`` high, and ``qN_ldone`` pulses in ``r+5``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step of a return taken on ``l1_ret`` in cycle 0, best case
     - first pass
     - now
   * - pop from the input buffer, staging write granted
     - 1
     - 1
   * - word in the macro (end of cycle)
     - 1
     - 2
   * - staging read granted
     - 2
     - 2
   * - word at the quadrant's ``lret`` pins
     - 5
     - 6
   * - ``qN_ldone`` pulse
     - 6
     - 7

With a full queue the word waits about 32 more cycles. The top spends a credit
when it grants the read and gets it back about ten cycles later, once the
quadrant has written the word and its credit pulse has come back through two
registers. The quadrant's four port-1 credits then allow about 0.4 words a
cycle to one quadrant, far above the workload's 1/16 a quadrant, so the extra
cycle costs no throughput.

Fill station
------------

The SM's 576-bit fill bus from the network port to the L1 crosses the spine from
north to south. Its one register station sits near the spine midpoint and
gives exactly one cycle from ``fill_in`` to ``fill_out``, with no backpressure.
The station has no reset, so no fill word is dropped around a reset, and
``fill_out_valid`` is defined one cycle after the clock starts. The data flops
load only when ``fill_in_valid`` is high, through eight clock gates of 72 flops
each. One gate for all 576 flops would leave the enable about 50 ps short of
the 415 ps input budget (DR-12). The valid flop is not gated. The station keeps
running through either reset and through BIST.

MBIST controller
----------------

The controller tests all 72 macros with March C-. It drives the 64 quadrant
macros in parallel over the ``bist_*`` broadcast and the eight staging macros
through their own collars. Each collar compares the read data with the
expected value and keeps a sticky fail bit for its macro. Macro ``16N + 4 x
bank + slice`` is a quadrant macro and ``64 + k`` is the staging macro that
holds bits ``64k+63:64k`` of the return word.

A run starts with a drain, because ready low only stops new transfers. The
controller raises ``bist_hold``, which drops every ready at the ports, and
waits until both return input buffers, every staging queue, the staging
macros' input flops and the read pipeline are empty, every credit counter is
back at four, and all four quadrants report ``bist_idle``. The input flops
count because a write or read still in them reaches its macro one cycle later
and would meet the first March write. A quadrant raises its registered ``bist_idle``
when its ports are closed, its port registers, collectors and write buffer are
empty and it owes no credit. The fill bus keeps running. The controller then
pulses ``bist_clear``, raises ``bist_run`` so that the collars take the macros,
and runs the March:

.. list-table::
   :header-rows: 1
   :widths: 10 30 25 35

   * - element
     - operations
     - address order
     - cycles (256 addresses)
   * - 1
     - w0
     - up
     - 256
   * - 2
     - r0, w1
     - up
     - 512
   * - 3
     - r1, w0
     - up
     - 512
   * - 4
     - r0, w1
     - down
     - 512
   * - 5
     - r1, w0
     - down
     - 512
   * - 6
     - r0
     - up
     - 256

One operation takes one cycle, so the March takes 10 x 256 = 2,560 cycles
(2.13 us). The staging macros take part only at addresses below 128, so they
see the same six elements over their own 128 entries within the same cycles.
The staging collars' operations pass through the macro input flops, so each
reaches its macro one cycle later than on the first pass, and the staging
collar compares its read data one cycle later with it. The order of operations
at each macro is unchanged. The
controller then waits 16 cycles for the last compares to land, captures
the fail bits, drops ``bist_run`` and one cycle later ``bist_hold``, sets
``done`` and publishes the results over the ring. START clears ``done`` and
the published fail bits, so a run in progress shows ``busy`` with ``done`` at
0. With an idle block the drain takes a few cycles, and a run takes about
2,585 cycles from START to ``done``. At the end every register and staging
entry holds zero, which the last two elements leave, and every reuse latch is
cleared when ``bist_run`` falls. The readies rise again, and a single stuck bit
in any macro shows as that macro's fail bit.

Ring node
---------

The configuration ring is eight bits wide with a valid and runs through every
SM's node. Our node adds one ``ring_clk`` cycle of latency. Frames are four
bytes (hop count, command, register address, data) and are separated by at
least one idle cycle. A node that sees a request with a hop count of zero takes
it and sends the reply in its place, and every other node decrements the count
and passes the frame on.

The node has two parts. The forwarding stage has no reset. It finds frame
starts itself, decrements hop counts and takes zero-hop frames, and its state
clears on any idle cycle, so after a ring reset it starts parsing only at the
next frame start. The command unit, reset by ``ring_rst_n``, executes taken
frames and holds the ring registers. While the command unit is in reset the
forwarding stage discards a taken frame instead of passing it on, so a node in
reset can never hand its own command to the next SM. The unit starts BIST and
reads the 72 result bits and ``done`` through two four-phase handshakes with
the main domain, one in each direction, which recover when either side is
reset alone. The frame format, register map and handshake rules are in *Hailstone-RF interface*.

Clocks and resets
=================

Clock latency budget
--------------------

Port budgets count from the mean clock arrival at the port registers. Most of
the top's boundary ports (``qN_*``) end on the quadrant's port registers, so the
top's tree is balanced against the quadrant's own insertion delay. The top's
registers then see the same mean arrival as the quadrant's, one reference
serves both levels, and every boundary budget below holds in flat timing. The
figures are first estimates at SS, to be replaced by the first clock-tree
results.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - segment
     - target
     - tolerance
   * - ``clk`` port to each quadrant's ``clk`` pin
     - 150 ps
     - the four pins within 10 ps of each other
   * - quadrant ``clk`` pin to its registers (mean)
     - 250 ps
     - port registers within 30 ps of the mean
   * - ``clk`` port to the top's registers (mean)
     - 400 ps
     - equal to the sum above within 30 ps, port registers within 30 ps
   * - ``ring_clk`` port to the ring registers
     - 150 ps
     - ring registers within 30 ps of their mean

The clock enters on the north edge in the spine, runs down the spine to the
die centre and branches to the four quadrant clock pins, which sit at the middle
of each quadrant's inner edge. The SRAMs hang on the register tree, not on a
separate macro tree. The 30 ps tolerance is the port skew that sign-off allows
at ASAP7.

Resets
------

Both resets are active low and asynchronous at the pins. Each goes through its
own two-flop synchronizer (``hrf_sync``, whose flops have no reset), and the
logic behind it resets synchronously, because ASAP7 has no scan flop with an
asynchronous reset. ``ring_rst_n`` has its own synchronizer on the ring clock
after the test clock mux.

The main reset is staged so that every ready falls one edge before the logic
behind it enters reset and rises in the edge at which that logic leaves it.
The top's ready registers reset from the synchronizer's output, and the top's
logic from one flop later. That flop's output is also the quadrants' ``rst_n``.
Inside the quadrant, the port register of ``rst_n`` resets the readies and one
more register resets the logic, so the quadrant's logic runs two edges behind
the top's. A transfer taken just before a reset lands in logic that is about to
be reset and is lost, and no port takes a transfer while its logic is in reset.

A main reset alone returns every main-domain register that has a reset to it.
The readies drop, collectors become free, latches become invalid, write buffers
and staging queues empty, the credit counters return to four and the BIST
controller goes idle with ``done`` and the fail bits at zero. Accepted
transfers that had not completed are lost, and the register file and staging
macros keep their contents. The fill station and the ring forwarding stage do
not notice. After the reset the main side publishes zeros to the ring
registers. A ring reset alone clears the command unit, the ring registers and
the ring halves of both handshakes, and the forwarding stage keeps forwarding.
What each reset does at each port, edge by edge, is in *Hailstone-RF
interface*.

Every clock gate's enable is ORed with its domain's reset, so the synchronous
reset reaches the flops behind a gate from any start state (DR-10). The ring
domain has no clock gate.

Minimum reset length
--------------------

``rst_n`` must be low for at least 16 ``clk`` cycles and ``ring_rst_n`` for at
least 4 ``ring_clk`` cycles, with the clocks running. Both may be asserted
together. The lengths come from what each reset must clear. The asynchronous
pin costs one cycle at each edge, because the first edge after a change may
miss it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - what the main reset must clear
     - cycles
     - why
   * - sampling of the asynchronous pin
     - 1
     - the first edge may miss the fall
   * - ring-request and publish-acknowledge synchronizers in the main domain
     - 2
     - they have no reset and must show the ring side's real value before the
       main halves of the handshakes run again
   * - every control flop with a synchronous reset
     - 1
     - one edge with reset asserted loads the reset value
   * - flops behind clock gates
     - 0 (1 counted)
     - the enable includes the reset, so the gate passes the same edge, and we
       count one edge of margin for the gate's latch
   * - the quadrant's extra reset register
     - 2
     - the quadrant's logic enters reset two edges after the top's, so a credit
       pulse that it sends in those two edges is still on its way
   * - the first register of the credit return path
     - 1
     - that pulse must meet the top's first credit register while it is still
       in reset, or the counter would exceed four

The credit path is the longest chain. The top's logic must stay in reset for
the quadrant's two-edge lag and the edge at which the first credit register
drops the pulse, and with the edge lost in sampling and the edge counted for
the gates that makes five cycles. Sixteen leaves eleven cycles of margin and
also covers the synchronizer flushes and every pipeline, which clear in three
edges or fewer. The handshakes with the ring domain need no longer reset,
because each side raises a new request only after it has seen the other side's
acknowledge low, however long that takes. After a main reset the main side
also waits 63 cycles, more than three ring clocks, before its first publish, so
that the ring side has seen the old request fall. At release, a load-return
word could reach a quadrant still in reset only if the top sent it within two
cycles of its own release. It cannot, because the earliest return accepted
after the release reaches the quadrant six cycles later.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - what the ring reset must clear
     - cycles
     - why
   * - sampling of the asynchronous pin
     - 1
     - the first edge may miss the fall
   * - command-acknowledge and publish-request synchronizers in the ring domain
     - 2
     - no reset, must show the main side's real value at release
   * - command unit, ring registers and handshake halves
     - 1
     - synchronous reset, no clock gate in the ring domain

That is exactly four ``ring_clk`` cycles. The forwarding stage needs no reset
time, because its state clears on the idle cycle before the next frame, and it
discards a frame that it takes while the command unit is in reset.

Floorplan
=========

Sizes
-----

The sizes below were first derived from the macro areas and the cell
estimate. The table gives the estimate and, where it exists, the figure of
the synthesis and layout runs recorded in the project's run records.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - ``fakeram_256x128``
     - 16.72 x 84.0 um = 1,404 um2, pins on the left edge on M4
   * - quadrant macros
     - 16 x 1,404 = 22,472 um2
   * - quadrant cells
     - estimate about 72,000 cells at about 0.14 um2, 10,000 um2. Synthesis
       of the twelve-entry buffer gave 71,684 cells and 16,295 registers
       (layout run 002), about 9,700 um2 of cells
   * - quadrant area at 63% utilization
     - estimate (22,472 + 10,000) / 0.63 = 51,543 um2, 200 x 258 um. Drawn
       from the synthesized area as 196.992 x 259.2 um (62.9%), 68% full
       after scan, taps and repair
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6 um = 281 um2, 8 in the spine (2,247 um2)
   * - top cells
     - estimate about 25,000 cells, 3,500 um2. Synthesis gave 15,607 cells
       and 7,706 registers (layout run 003)
   * - spine
     - 130 um wide, full height (68,380 um2)
   * - die
     - estimate 15 + 200 + 130 + 200 + 15 = 560 um wide, 258 + 10 + 258 =
       526 um high, aspect ratio 1.065. Drawn as 554.688 x 527.04 um
       (strips of 15.552 um), aspect ratio 1.052

The layout rounds these figures to the kit's grids, so that mirrored copies of
the quadrant keep their rows and pins on the top's tracks. The quadrant is
259.2 um high (960 rows of 0.27 um), the channel between two quadrants of a
side 8.64 um and the spine 129.6 um, and widths are whole steps of 1.728 um.
The die is then 527.04 um high.

The outlines are frozen at these figures, the quadrant at 196.992 x 259.200 um
(51,060 um2) and the die at 554.688 x 527.040 um (292,343 um2). The two RTL
changes after the first full pass, collector reuse in the issue cycle and the
staging macro input flops, keep both outlines, because together they add well
under 1% of cells. The quadrant in fact came out smaller (71,320 cells
against 71,668), and its utilization at the floorplan stays at 62.9%.

Utilization here is macro and cell area over the quadrant's area. The cells
alone fill 34% of the area that the macros leave free, which leaves room for
scan, hold buffers at the macro inputs (about five an input) and the growth of
8 to 24% that cell area shows from the scan netlist to routing.

The quadrants are placed flush with the die's north and south core edges. The
north and south quadrant of each side are 10 um apart, a plain channel with no
cells. Between each quadrant's outer edge and the die's west or east edge lies
a 15 um strip for the top's port buffers, which is wide enough to carry taps.
The spine's width is set by routing, not by cells, since its cells and macros
fill less than a tenth of it.

Inside a quadrant the macros stand in two rows of eight against the north and
south edges, slices 0 and 1 in one row and slices 2 and 3 in the other, in
facing pairs with their pins toward a shared channel. Eight macros take 133.8
um of the 200 um width, which leaves 66 um for four pin channels and the
margins, and the two 84 um rows leave a 90 um band between them. That band
holds the collectors, arbiter and write path, and the port registers run along
the outer edge. The spine holds, from north to south, the ring node, the MBIST
controller and fill station near the midpoint, and the return stage with its
macros next to the south-edge pins.

Macro placement inside these rows may be solved as a mixed-integer program on
half-perimeter wirelength, as in *Floorplanning Using Mixed Integer Linear
Programming (MILP)* (ECE 1387, CAD for Digital Circuit Synthesis and Layout,
Exercise 2), section "What to do and what to hand-in?", items 1 and 2. Its
fixed-size, unrotated modules inside a fixed outline match our macros, and its
objective takes pins at module centres. We fix each macro's orientation from
its row and pair, so the pin edge faces the channel, and let the program order
the macros along the row against the arbiter band and the crossbar slices.

Pins and edges
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - edge
     - pins
     - length
     - pins a micron
     - layers (tracks a micron)
   * - quadrant outer edge
     - 2,178
     - 258 um
     - 8.4
     - M4 and M6 (36.5)
   * - spine, south edge
     - 1,661
     - 130 um
     - 12.8
     - M5 and M7 (36.5)
   * - spine, north edge
     - 745
     - 130 um
     - 5.7
     - M5 and M7 (36.5)
   * - quadrant inner edge
     - 608
     - 258 um
     - 2.4
     - M4 and M6 (36.5)

The quadrant's outer edge carries dispatch (66 pins), operands (1,561), ALU
writeback (540) and load-return done (11). The pins are grouped by bit slice,
so that each slice's pins sit beside its macros, and the top's pins on the die
edge stand beside them at the same height. The south edge carries the two
return channels (542 pins each) and the fill exit (577). The north edge carries
the fill entry (577), the ring (18), clocks, resets and test controls (6) and
the 144 scan pins. The inner edge carries the return link, BIST, scan, clock and
reset pins. The return-link pins sit at the end of the band between the macro
rows that is nearer the die's mid-height, where the distribution ends. Beside
the macros their wires could leave only on M6 over the macros, which gave 136%
routing demand in a trial placement. The track counts use the kit's pitches of 48 nm on M4
and M5 and 64 nm on M6 and M7, so the busiest edge uses about a third of its
tracks.

Spine tracks
------------

A horizontal cut through the spine's south half, between the return stage and
the midpoint, crosses the following wires.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - wires
     - count
   * - fill bus exit (station to the south pins)
     - 577
   * - return word to the midpoint register (data, address, mask, four valids)
     - 542
   * - scan chains of quadrants 2 and 3 and of the top
     - about 80
   * - staging collars, credits, resets
     - about 30
   * - total
     - about 1,230

With margin for wiring not yet counted we plan for about 1,300 wires. The cut
is 130 um wide and M5 and M7 give 130 / 0.048 + 130 / 0.064 = 2,708 + 2,031 =
4,739 tracks, so the wires take under a third of them even if the top's grid
takes a fifth of M7. The fill bus keeps a band of M7 at the spine's centre
(577 tracks, about 37 um), and the returns and distribution use M5 beside it.

Timing budgets
==============

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - interface
     - input
     - output
     - edge
   * - dispatch (``qN_disp_*``)
     - 333 ps
     - 333 ps
     - W or E, beside quadrant N
   * - operands (``qN_opnd_*``)
     -
     - 333 ps
     - W or E
   * - ALU writeback (``qN_wb_*``)
     - 375 ps
     - 375 ps
     - W or E
   * - load-return done (``qN_ldone_*``)
     -
     - 333 ps
     - W or E
   * - L1 and shared-function returns
     - 458 ps
     - 458 ps
     - S
   * - fill bus
     - 415 ps
     - 415 ps
     - N in, S out
   * - ring
     - 4.0 ns
     - 4.0 ns
     - N, on ``ring_clk``

These are maximum delays from the mean clock arrival at the port registers. The
minimum delay of every port is 0. Every input goes straight into a port
register before any decision uses it, and every output, ready included, comes
straight from a register, because a ready that depended on the same cycle's
valid could not meet both budgets. The ring ports are the one exception. The
node's single ``ring_clk`` cycle of latency leaves the hop decrement, the reply
substitution and the read lookup between ``ring_in`` and the output and command
registers, and the 4 ns budgets on the 10 ns ring clock leave about 2 ns for
that logic. The ports' driver is a ``BUFx2_ASAP7_75t_R``
and their load 4 fF.

Quadrant ports
--------------

A path through the top's outer-edge ports runs from the die pin through the
top's port buffer in the 15 um strip to the quadrant pin. The top's share of it
is the buffer and that wire, which we budget at 50 ps at SS. A ``BUFx2`` with a
20 ps input slew and about 3 fF of load (15 um of wire and one input) takes
about 35 ps in the kit's slow library. Each quadrant budget on the outer edge
is the top's budget plus that share, in both directions. On the inner edge the
other end is a top register in the spine, and the 808 ps left after the setup
uncertainty is split evenly. The top's side gets the register's
clock-to-output and up to 130 um of buffered wire with a fanout of four, and
the quadrant's side gets its pin-to-register or register-to-pin path.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 40

   * - quadrant ports
     - input
     - output
     - derivation
   * - ``disp_valid``, ``disp_desc``, ``disp_ready``
     - 383 ps
     - 383 ps
     - 333 + 50
   * - ``opnd_valid``, ``opnd_data``, ``opnd_tag``
     -
     - 383 ps
     - 333 + 50
   * - ``wb_valid``, ``wb_addr``, ``wb_mask``, ``wb_data``, ``wb_ready``
     - 425 ps
     - 425 ps
     - 375 + 50
   * - ``ldone_valid``, ``ldone_addr``
     -
     - 383 ps
     - 333 + 50
   * - ``lret_*`` in, ``lret_credit`` out
     - 400 ps
     - 400 ps
     - top register at the spine midpoint, about half of 808 ps
   * - ``bist_*`` in, ``bist_fail``, ``bist_idle`` out
     - 400 ps
     - 400 ps
     - top register at the controller, about half of 808 ps
   * - ``rst_n``
     - 400 ps
     -
     - the top's registered copy of the synchronized reset

The minimum delays stay at 0 at the quadrant. Leaving out the top's share at
FF is pessimistic for hold, which is what we want. ``test_mode`` is held by
case analysis in every mode (0 in ``func`` and ``mbist``, 1 in ``shift``), and
``scan_en`` is held at 0 in ``func`` and ``mbist``.

The scan and test ports (``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``)
carry no functional data and have no budget in the requirements. They are
constrained in every mode so that no endpoint is left out: 200 ps at the top's
pins and 500 ps at the quadrant's in ``func`` and ``mbist``, and 2.0 ns and
4.0 ns in ``shift``. Between a top pin on the north edge and a quadrant's inner-edge pin
lie up to 530 um of spine wire, which in ``shift`` has 2 ns and in ``func``
only about 140 ps. That is enough because stitching by location puts a chain's
first and last flop next to its pin, so the quadrant uses little of its
share, and flat timing checks it.

Crossings
---------

In ``func`` and ``mbist``, every path between ``clk`` and ``ring_clk`` is a
handshake request, acknowledge or qualified data word. Each is bounded by
``set_max_delay -ignore_clock_latency`` of 0.833 ns with ``set_false_path
-hold``. The bound keeps a data word ahead of its request, because the receiver
samples the word at least one full period of its own clock after the
synchronized request rises. ``rst_n`` and ``ring_rst_n`` are bounded the same way
to their synchronizers' first stages. In ``shift`` the ring domain runs on
``clk`` through the mux, and the constraints leave ``scan_en`` free and apply no
clock-domain exception, so shift and capture paths between the domains are
timed as ordinary paths at 10 ns and their hold is repaired at both corners.

SRAM paths
----------

The functional SRAM paths (address, enables and write data in, read data out)
must keep at least 40 ps of setup slack at SS with the collars in place. The
arbiter-to-macro path, which carries the collar mux, was estimated at 81 ps of
slack in review. In layout run 004 the quadrant's paths
into the macros kept +103.8 ps and those out of them +74.7 ps at global route,
and the top's staging macros +104.8 and +111.6 ps. The macro models have only a
typical view, so sign-off derates them by 10%, and every SRAM timing figure is
an estimate until a characterised view exists.

Power and layers
================

The static IR drop limit is 3% of the supply on each rail. A cell inside a
quadrant sees the drop of the top's grid down to the quadrant's supply pins plus
the quadrant's own drop from those pins to the cell, so the two levels share
the limit. We give the quadrant 1.0% and the top 2.0% (7 mV and 14 mV of the
typical 0.7 V), because the top's grid carries the current of all four
quadrants and its own over up to half the die, while each quadrant carries only
its own current from straps that cover it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - load (estimates at full access)
     - each
     - total
   * - ``fakeram_256x128``
     - 2.0 mW
     - 32 mW a quadrant
   * - ``fakeregfile_128x64``
     - 0.8 mW
     - 6.4 mW in the spine
   * - all macros
     -
     - 134.4 mW

Cell power comes from the activity of the throughput workload.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - signals
     - power
   * - quadrant
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, whose M6 straps are the supply pins
   * - top
     - M1 to M7
     - grid on M7, M8 and M9, with M8 and M9 for power only

SLVT cells are at most 32% of each level's cells. The quadrant used 12.1% in
layout run 004.

Test
====

Scan is full. Each quadrant has 16 chains (``scan_in[i]`` to ``scan_out[i]``)
and the top has 8, on chains 64 to 71 of the top's scan ports. Within each level
the longest chain is at most 10% longer than the shortest. Flops are swapped
for scan flops after the floorplan and stitched by location after the first
global placement. From the architecture's registers we expected about 14,000
flops in a quadrant and 7,600 at the top. With the twelve-entry buffer the
quadrant has 16,295 registers, about 1,020 a chain. The top's eight chains
held 963 to 965 flops in layout run 003, with the 109 ring-domain flops inside
chain 71 between two lockup latches. One full load then takes about 1,020 shift
cycles, 10.2 us at 10 ns.

The stitching keeps the two stages of each synchronizer next to each other in
their chain, first stage then second, and no chain ends on a first stage
(DR-7). The ring-domain flops form one segment of chain 71 with a lockup latch
at each end. The entry latch is clocked by the main domain and the exit latch
by the ring domain, each transparent while its clock is low, which gives half a
shift period of hold margin against the skew between the two trees (up to about
200 ps at FF). Hold is repaired with the ``shift`` constraints as well as the
functional ones.

Collectors, slots, the output register, the write buffer, the staging queues and
the fill station are clock-gated through ``hrf_clock_gate`` wrappers, whose test
enable is ``scan_en``. Synchronizers, clock gates, the clock mux, the lockup
latches and the SRAMs stand behind wrappers.

Throughput workload
===================

The testbench's sustained run drives all four quadrants for 2,000 cycles after
warm-up, with one descriptor a cycle from four warps in rotation. Each
descriptor has three valid sources. Source 0 hits the latch that the same warp's
previous instruction left, and sources 1 and 2 fall in two different banks
chosen at random. Every instruction writes back a full-mask result into a
random bank, offered at ``wb_valid`` four cycles after its ``opnd_valid``
cycle. That ALU latency of four cycles is the one at which the figures in
"Collector count and throughput" were measured. Each return channel
carries a word with a random mask every eighth cycle on average. The run prints
``FIGURE ipc_milli N``, the least over the quadrants of 1000 times the
instructions issued divided by the cycles counted. The target is 1000, and its
activity gives the power figure.

Model checking
==============

The quadrant's ordering protocol was model-checked in Murphi before the bank
arbiter and the collectors were written, with two models at the smallest sizes
at which requests collide. ``make model`` builds and runs them outside CI and
fails when either reports an error. The message model follows the transfers at
the quadrant's ports and the credits of the load-return link, and treats a
transfer that its receiver cannot take as an error. The pipeline model runs the
quadrant cycle by cycle with every table that holds ordering state (collectors,
slots, reuse latches, wait masks, write-buffer entries with their older
readers, the arbiters and the merge) and checks each operand against the
ordering table of *Hailstone-RF interface*. It keeps data as staleness, the
number of writes to a register lane accepted after the stored value was
written, so the data values it can reach stay few and the check is exact. Both
models check ownership, data, order, credits and deadlock, and the message
model also proves that the quadrant always drains once traffic stops.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 12 14

   * - model
     - size
     - states
     - time
     - result
   * - message
     - 2 collectors, 2 entries a port, 2 credits, 2 load registers, 4 tags
     - 26,250
     - 14 s
     - no error, drains
   * - pipeline
     - 2 collectors of two slots, R0 and R1 in bank 0 and R2 in bank 1,
       2 lanes, 2 entries a port, at most 2 descriptors, 2 writebacks and
       1 load word a run
     - 1,556,540
     - 197 s
     - no error, drains
   * - pipeline, dispatch sizing
     - as above with at most 5 descriptors, 1 writeback and no load word a run
     - 296,644
     - 40 s
     - no error, drains

The pipeline model follows the revised pipeline. A collector takes a waiting
descriptor in its issue cycle, ``disp_ready`` is the count of "Collectors and
dispatch", and an invariant requires that a descriptor in the port register
always finds a collector that is free or issuing. With the count replaced by
the bare test of some collector with all its sources granted, the dispatch
sizing fails that invariant with four descriptors at two collectors. In the
shortest trace D0 reads R0 in cycle 0, D1 reads R0 in cycle 1 together with a
full writeback to R0, and D2 and D3 read R0 in cycles 3 and 4. D1 waits for
the write, so at the end of cycle 3 only D0's collector has its sources
granted, and the bare test lets D3 in although D2 takes that collector in
cycle 4. A bank conflict in D1 (R0 and R1) gives the same failure. ``make
model`` builds that variant too and passes only when it fails this way.

The model settles four points that the revision left open, and the design
follows them:

* A collector that issues in a cycle counts as free for that cycle's
  allocation for the warp preference only. Without a warp match the
  lowest-numbered idle collector is taken, and the issuing one only when every
  collector is busy.
* The term for the current cycle's descriptor is ``disp_ready`` itself, not
  whether a descriptor was taken, because the valid pin may feed only the port
  register.
* The granted count includes an instruction allocated in the current cycle
  whose sources all hit, also in a collector that issued in that cycle, and
  excludes a source held back by a buffered write.
* In the issue cycle the new instruction's reuse compare uses the latches that
  the leaving instruction arms, with its reuse flags after the clear from the
  write port registers.

Each model was also seen to fail on a one-line change, on the pipeline before
the revision. Two of those changes are the
literal readings of rules as first written, and the specification now states
the exclusions that the model makes (see "Banks and the write buffer"):

* If a new entry's older readers include a slot whose read is granted in the
  fill cycle, the pipeline deadlocks. A descriptor reading R0 in cycle 0 and a
  writeback to R0 in cycle 1 are enough, since the write never drains.
* If a collector's wait mask includes an entry written to its bank in the
  allocation cycle, the pipeline deadlocks. A writeback to R0 in cycle 0 and a
  descriptor reading R0 in cycle 1 are enough, since the descriptor never
  issues.

The two other changes show that two rules are needed as written. Without the
hit cancel for a write in a port register, a descriptor with reuse on R0 in
cycle 0 and a second one reading R0 together with a writeback to R0 in cycle 4
make the second hit the old latch. Without the older-readers hold, a descriptor
and a load word on R0 in cycle 0 and a second descriptor and a writeback on R0
in cycle 1 make the urgent writeback pass the first descriptor's read. The
message model, with the held-descriptor term removed from the dispatch ready,
lets a third descriptor in three cycles find both collectors busy. Each of
these traces is a directed case for the testbench.

The pipeline model's first cut, with the full instruction mix and no limit on
traffic, passed 35 million states at a depth of nine cycles without finishing,
so it was cut down to the sizes above. The models leave out the third source
slot, reuse flags on source 1, most partial masks, runs with more writes to one
register or more uses of one collector than the budgets above, the warp field,
the ready count at three and four collectors, starvation under traffic that
never stops, MBIST, resets, the top's staging queues with their macro input
flops and the design's real sizes. The message model also leaves out data and
writeback addresses, and it counts a collector towards the ready once its
abstract reads are done.

