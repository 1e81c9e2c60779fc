Synthesis
=========

Both levels are synthesized at SS (0.63 V, 100 C) from the functional
constraints, with the LVT, RVT and SLVT libraries mixed and the macros'
Liberty read last. The quadrant is one flat netlist with its 16
``fakeram_256x128`` macros. The top is built with ``hrf_quad`` as a black box,
so its figures cover the spine alone. Registers keep their RTL names, no flop
holds the complement of its RTL value, and every ``hrf_clock_gate`` keeps its
instantiated ICG. tools/README.rst lists the settings.

The timing figures below are synthesis's own placement-aware estimate, which
is the figure the netlist was built by. Since the margin change of commit
4aa6ae6 that estimate is taken at a late derate of 1.20 (1.25 on the macros)
and, from commit 8131f76, with every macro path 40 ps short, so a miss there
is a miss of the synthesis target and not of sign-off. ``report_checks`` in the
same run times the netlist at the sign-off derate but with ideal clocks, wires
by fan-out and no buffering, which makes high-fanout selects look far worse
than any layout will have them.

Cell counts
-----------

The planned sizes are about 72,000 cells a quadrant and 25,000 at the top;
the locked settings are 144,000 and 50,000, and the synthesized netlist may
hold 1.5 times the setting.

.. list-table::
   :header-rows: 1

   * - commit
     - level
     - COLLECTORS
     - cells
     - registers
     - area (um2)
     - SLVT
     - estimate slack
   * - 94f530c
     - hrf_quad
     - 4
     - 59,468
     - 13,961
     - 30,031
     - 3.7%
     - +4 ps
   * - 94f530c
     - hrf_quad
     - 3
     - 52,225
     - 12,292
     - 29,160
     - 3.2%
     - +5 ps
   * - 94f530c
     - hrf_quad
     - 2
     - 45,832
     - 10,624
     - 28,148
     - 2.2%
     - +1 ps
   * - 94f530c
     - hailstone_rf
     -
     - 15,738
     - 7,614
     - 5,093
     - 0.8%
     - +1 ps
   * - 66b07c9
     - hrf_quad
     - 4
     - 58,965
     - 13,829
     - 29,969
     - 5.6%
     - -38 ps (target)
   * - 66b07c9
     - hrf_quad
     - 3
     - 52,106
     - 12,169
     - 29,107
     - 5.8%
     - 0 ps (target)
   * - 66b07c9
     - hrf_quad
     - 2
     - 45,375
     - 10,510
     - 28,091
     - 3.1%
     - +8 ps (target)
   * - 66b07c9
     - hailstone_rf
     -
     - 15,675
     - 7,626
     - 5,091
     - 1.2%
     - +2 ps (target)

The area includes the macros (16 x 1,376 um2 in the quadrant, 8 x 275 um2
at the top). Commit 94f530c carries the RTL of cd5d099 and was built at the
sign-off derate; 66b07c9 carries the RTL of 0f57766 and the current script.
The counts at 3 and 2 collectors come from scratch copies whose only change
is the parameter's default. The quadrant comes out about a fifth under the
plan's 72,000 cells at every size, so the default of 4 stays. The sign-off
command counts 58,657 logic cells (buffers and ties aside) for the 66b07c9
netlist, 41% of the setting.

SLVT stays far below the 32% cap without any bar on it, since few paths are
short of time. The script counts cells by threshold and stops with exit code 1
above 32%. On a small scratch block synthesized from the SLVT libraries
alone it stopped as it should, at 100.0%.

Synthesis margin
----------------

The first builds met 833 ps with 1 to 5 ps to spare, because synthesis trades
all spare time for area. To leave room for placement wires we tried higher
late derates on the quadrant of commit 94f530c:

.. list-table::
   :header-rows: 1

   * - late derate
     - cells
     - area (um2)
     - SLVT
     - estimate
   * - 1.05 (sign-off)
     - 59,468
     - 30,031
     - 3.7%
     - +4 ps
   * - 1.10
     - 59,335
     - 30,018
     - 4.5%
     - +1 ps
   * - 1.15
     - 59,354
     - 30,029
     - 3.4%
     - +2 ps
   * - 1.20
     - 59,400
     - 30,037
     - 3.6%
     - +3 ps
   * - 1.30
     - 59,388
     - 30,028
     - 4.3%
     - -64 ps
   * - 1.40
     - 60,092
     - 30,088
     - 5.2%
     - -181 ps

Up to 1.20 the area does not move, so the script now synthesizes at 1.20,
which is about 15% of the path in hand for placement. The SRAM margin was
added on top of it, since sign-off asks for 40 ps on those paths at 1.05.

Worst paths
-----------

At 94f530c the worst paths sat in the bank arbiters: the dispatch port
register through the source compares to ``g_bank[1].u_arbiter.read_entry[6]``
(17 levels), one bank's write choice feeding another's
(``g_bank[3].u_arbiter.write_valid`` to ``g_bank[2].u_arbiter.write_entry[5]``,
24 levels), and the write buffer's address compares to ``write_merge``. At the
top, one staging queue's count reached another's through the round-robin read
choice (``u_load_return.u_queue.count[1][2]`` to ``count[3][2]``, 18 levels).
These went to the RTL engineers as timing findings, and commit 8b1d89c moved
the arbitration onto registered request bits.

At 66b07c9 the estimate's worst paths are::

    u_wbuf.urgent[0]                 -> u_banks.g_macro[4].u_sram.u_macro/addr_in[1]    -37.7 ps
    u_wbuf.g_entry[0].u_entry.address[1] -> u_banks.g_macro[4].u_sram.u_macro/addr_in[4] -34.5 ps
    u_load_return.u_queue.read_pointer[3][4] -> u_load_return.u_queue.issued_info[15]    +2.5 ps

The first two are the write pick among the eight buffer entries, whose select
fans out to 240 loads of the address and write-data muxes ahead of the
collars. Without the 40 ps margin the slot load select
(``u_collect.g_collector[1].collector_source[10]`` to
``g_slot[4].u_slot.g_slice[2].slice_data[53]``, 136 and 205 loads) and the
address compare into ``u_wbuf.request[2]`` (23 levels) were within 5 ps of
them. Both are reported as timing findings.

SRAM paths
----------

The functional SRAM paths must keep 40 ps of setup slack at SS. From the
66b07c9 netlist, at the sign-off derate and before any buffering:

.. list-table::
   :header-rows: 1

   * - path
     - worst endpoint
     - slack
   * - address, enables, write data in
     - ``u_banks.g_macro[0].u_sram.u_macro/addr_in[1]``
     - -98.5 ps
   * - read data out
     - ``u_wbuf.g_entry[1].u_entry.g_lane[14].lane_data[29]``
     - +127.8 ps

The read side has its margin. The input side misses it: the estimate, which
counts the buffering, has it 38 ps short of the 40 ps margin at the 1.20
target, and the unbuffered timing puts the last gate (one OAI211 driving the
address pins of four macros) at 185 ps. These are estimates on a macro model
with a single typical view, derated by 10%. The figure that counts is the
placed one, which the layout flow will give.

Tool issue
----------

synthesis passes ``clk`` through the ring domain's test clock mux although the
SDC holds ``test_mode`` at 0, so its first build of the top timed every ring
register against ``clk`` as well and missed by 3,673 ps (the 4 ns ring port
budgets against an 833 ps capture). The script therefore takes ``clk`` and
``ring_clk`` as physically exclusive in synthesis and drops the two crossing
bounds there, which sign-off still applies. After that the top met its target.

Not checked here
----------------

No placed timing exists yet, so the 5% target (WNS no worse than -42 ps after
placement) is open at both levels. The top's paths into and out of the
quadrants rest on synthesis's guess for a black box until the quadrant's
timing views exist. The estimate at the sign-off derate cannot be printed
after a build at 1.20, so the two are not compared path by path.
