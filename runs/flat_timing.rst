Flat timing across both levels
==============================

We time the top's final netlist with each of the four ``u_quad<N>``
instances linked to the quadrant's own final netlist, not to its timing
view. The top's extracted SPEF is read once, and the quadrant's once for
each instance with ``read_spef -path``. The top's constraints of each mode
are read with the tree built, so the clocks are propagated and the port
budgets count from the mean arrival of the whole block's registers. Each
mode and corner is a session of its own (``make flat-timing``), and the same
sessions measure the clock arrival at the port registers of every link
between the top and a quadrant (``make check-port-clocks``).

Layouts of the mended write buffer
----------------------------------

On layout runs 022 (quadrant) and 024 (top), flat timing misses setup at
SS by 5.1 ps at 31 endpoints in func and mbist, the return inputs into the
L1 return buffer; hold, FF, shift and the port clocks pass
(runs/016-merge-owner.rst). The cause was the top's final stage
estimating the quadrants' clock latency with an ideal edge at their pins,
4.5 to 6.2 ps short. Layout run 027 of the top, whose final stage
(commit a1219ad) measures that latency by pin transition and trims the
quadrants' and the L1 gates' clock buffers, passes every session (func at
SS +3.2 ps, hold +8.9 ps at FF, port clocks 17.1 ps at SS and 17.7 ps at
FF against 41.7 ps; runs/017-flat-reference.rst).

Final run of release 1.0: layout run 018
----------------------------------------

Quadrant of layout run 015 and top of layout run 018 (RTL of 3c23eb9, flow
of commit dfd67ae, runs/015-quadrant-clocks.rst). Both checks pass in
every session.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - worst hold (ps)
     - setup into / out of the quadrants (ps)
     - hold into / out of the quadrants (ps)
     - port registers: mean arrival, worst offset (ps)
   * - func, SS
     - +3.0
     - +34.0
     - +16.4 / +50.9
     - +42.2 / +77.2
     - 454.2, 19.5 (limit 41.7)
   * - func, FF
     - +127.4
     - +8.4
     - +174.7 / +234.7
     - +30.2 / +29.7
     - 311.3, 18.3 (limit 41.7)
   * - mbist, SS and FF
     - as func
     - as func
     - as func
     - as func
     - as func, 3 fewer groups
   * - shift, SS
     - +602.5
     - +34.0
     - +5,556.6 / +7,454.5
     - +43.9 / +78.8
     - 454.2, 19.5 (limit 500)
   * - shift, FF
     - +712.1
     - +8.4
     - +6,722.2 / +7,647.4
     - +29.8 / +29.3
     - 311.3, 18.3 (limit 500)

Worst path of each kind:

.. code-block:: text

   func SS setup, +3.0 ps: l1_ret_valid into a return buffer clock gate,
   its budget counted from u_quad3/u_issue.g_part[1].part_data[42] (488.8 ps late)
     458.0  946.8 ^ input external delay
       4.9  951.7 ^ l1_ret_valid (in)
       3.6 1073.0 ^ u_load_return.u_l1_buffer.g_entry[1].u_word.g_slice[7].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_SL)

   func SS hold, +34.0 ps:
     Startpoint: u_quad3/lret_addr_q[6]$_DFF_P_
     Endpoint: u_quad3/g_bank[3].u_arbiter.write_yielded$_DFF_P_

   func FF hold, +8.4 ps (inside u_quad2, scan input of the issue register):
     297.7 ^ u_quad2/g_slot[4].u_slot.g_slice[3].slice_data[76]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      37.1  334.8 v u_quad2/g_slot[4].u_slot.g_slice[3].slice_data[76]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       0.1  334.9 v u_quad2/u_issue.g_part[3].part_data[53]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)

   func FF setup, +127.4 ps: sfu_ret_valid into u_load_return.u_sfu_buffer.g_entry[0].u_word.g_slice[7].u_gate.u_icg
   shift SS setup, +4,511.4 ps on the clk group: scan_lockup_leave_71 into u_load_return.u_queue.g_entry[42]

Port register arrival of every link, func at SS, as the session wrote it
(build/levels/final/func_slow/port_clocks.rpt; offset from the mean,
spread across both sides of the link):

.. code-block:: text

   clk at func slow: period 833.0 ps, mean arrival 454.2 ps over 73484 registers, limit 41.7 ps
   group                                    side            flops  earliest    latest    offset    spread
   u_quad0 bist_ce (input)                  top side            1     452.1     452.1       2.1       4.9
   u_quad0 bist_ce (input)                  u_quad0 side        1     447.2     447.2       7.0       4.9
   u_quad0 bist_clear (input)               top side            1     452.5     452.5       1.6       4.5
   u_quad0 bist_clear (input)               u_quad0 side        1     448.1     448.1       6.1       4.5
   u_quad0 bist_cmp (input)                 top side            1     436.7     436.7      17.4      11.5
   u_quad0 bist_cmp (input)                 u_quad0 side        1     448.2     448.2       5.9      11.5
   u_quad0 bist_data (input)                top side            1     439.1     439.1      15.0      24.3
   u_quad0 bist_data (input)                u_quad0 side        1     463.4     463.4       9.3      24.3
   u_quad0 bist_hold (input)                top side            1     461.0     461.0       6.9      13.3
   u_quad0 bist_hold (input)                u_quad0 side        1     447.7     447.7       6.5      13.3
   u_quad0 bist_idle (output)               u_quad0 side        1     447.7     447.7       6.5       4.3
   u_quad0 bist_idle (output)               top side            1     452.0     452.0       2.2       4.3
   u_quad0 bist_run (input)                 top side            1     434.9     434.9      19.2      28.5
   u_quad0 bist_run (input)                 u_quad0 side        1     463.4     463.4       9.3      28.5
   u_quad0 bist_we (input)                  top side            1     436.8     436.8      17.3      10.1
   u_quad0 bist_we (input)                  u_quad0 side        1     446.9     446.9       7.3      10.1
   u_quad0 disp_ready (output)              u_quad0 side        1     446.7     446.7       7.4       0.0
   u_quad0 disp_valid (input)               u_quad0 side        1     441.9     441.9      12.2       0.0
   u_quad0 ldone_valid (output)             u_quad0 side        1     442.1     442.1      12.1       0.0
   u_quad0 lret_credit (output)             u_quad0 side        1     447.8     447.8       6.4      10.1
   u_quad0 lret_credit (output)             top side            1     457.9     457.9       3.7      10.1
   u_quad0 lret_valid (input)               top side            1     453.6     453.6       0.6      11.5
   u_quad0 lret_valid (input)               u_quad0 side        2     442.1     450.0      12.1      11.5
   u_quad0 opnd_valid (output)              u_quad0 side        1     463.7     463.7       9.5       0.0
   u_quad0 rst_n (input)                    top side            1     455.5     455.5       1.3       7.8
   u_quad0 rst_n (input)                    u_quad0 side        1     447.7     447.7       6.5       7.8
   u_quad0 wb_ready (output)                u_quad0 side        1     445.1     445.1       9.0       0.0
   u_quad0 wb_valid (input)                 u_quad0 side        1     449.2     449.2       5.0       0.0
   u_quad0 bist_addr (input)                top side            8     437.0     454.5      17.2      17.5
   u_quad0 bist_addr (input)                u_quad0 side        8     446.8     448.2       7.4      17.5
   u_quad0 bist_fail (output)               u_quad0 side       16     437.4     454.8      16.8      20.6
   u_quad0 bist_fail (output)               top side           16     457.0     458.0       3.8      20.6
   u_quad0 disp_desc (input)                u_quad0 side       64     452.6     461.3       7.1       8.7
   u_quad0 ldone_addr (output)              u_quad0 side       10     440.9     463.3      13.2      22.4
   u_quad0 lret_addr (input)                top side           10     454.7     456.5       2.3      22.4
   u_quad0 lret_addr (input)                u_quad0 side       20     440.9     463.3      13.2      22.4
   u_quad0 lret_data (input)                top side          512     434.7     467.7      19.5      33.0
   u_quad0 lret_data (input)                u_quad0 side      512     441.7     461.9      12.4      33.0
   u_quad0 lret_mask (input)                top side           16     454.8     456.4       2.2       7.0
   u_quad0 lret_mask (input)                u_quad0 side       16     449.4     450.8       4.7       7.0
   u_quad0 opnd_data (output)               u_quad0 side     1536     436.6     465.3      17.5      28.7
   u_quad0 opnd_tag (output)                u_quad0 side       24     458.0     458.4       4.2       0.4
   u_quad0 scan_in (input)                  u_quad0 side       16     442.7     455.7      11.5      13.0
   u_quad0 scan_out (output)                u_quad0 side       16     443.3     455.8      10.9      12.5
   u_quad0 wb_addr (input)                  u_quad0 side       10     455.0     455.5       1.3       0.5
   u_quad0 wb_data (input)                  u_quad0 side      512     441.6     459.7      12.5      18.1
   u_quad0 wb_mask (input)                  u_quad0 side       16     448.1     451.4       6.1       3.3
   u_quad1 bist_ce (input)                  top side            1     452.1     452.1       2.1       4.1
   u_quad1 bist_ce (input)                  u_quad1 side        1     448.0     448.0       6.2       4.1
   u_quad1 bist_clear (input)               top side            1     452.5     452.5       1.6       3.7
   u_quad1 bist_clear (input)               u_quad1 side        1     448.9     448.9       5.3       3.7
   u_quad1 bist_cmp (input)                 top side            1     436.7     436.7      17.4      12.3
   u_quad1 bist_cmp (input)                 u_quad1 side        1     449.0     449.0       5.1      12.3
   u_quad1 bist_data (input)                top side            1     439.1     439.1      15.0      25.1
   u_quad1 bist_data (input)                u_quad1 side        1     464.2     464.2      10.1      25.1
   u_quad1 bist_hold (input)                top side            1     461.0     461.0       6.9      12.5
   u_quad1 bist_hold (input)                u_quad1 side        1     448.5     448.5       5.7      12.5
   u_quad1 bist_idle (output)               u_quad1 side        1     448.5     448.5       5.7      15.7
   u_quad1 bist_idle (output)               top side            1     464.2     464.2      10.0      15.7
   u_quad1 bist_run (input)                 top side            1     434.9     434.9      19.2      29.3
   u_quad1 bist_run (input)                 u_quad1 side        1     464.2     464.2      10.1      29.3
   u_quad1 bist_we (input)                  top side            1     436.8     436.8      17.3      10.9
   u_quad1 bist_we (input)                  u_quad1 side        1     447.7     447.7       6.5      10.9
   u_quad1 disp_ready (output)              u_quad1 side        1     447.5     447.5       6.6       0.0
   u_quad1 disp_valid (input)               u_quad1 side        1     442.7     442.7      11.4       0.0
   u_quad1 ldone_valid (output)             u_quad1 side        1     442.9     442.9      11.3       0.0
   u_quad1 lret_credit (output)             u_quad1 side        1     448.6     448.6       5.6      13.9
   u_quad1 lret_credit (output)             top side            1     462.5     462.5       8.3      13.9
   u_quad1 lret_valid (input)               top side            1     453.6     453.6       0.5      10.8
   u_quad1 lret_valid (input)               u_quad1 side        2     442.9     450.8      11.3      10.8
   u_quad1 opnd_valid (output)              u_quad1 side        1     464.5     464.5      10.3       0.0
   u_quad1 rst_n (input)                    top side            1     455.5     455.5       1.3       7.0
   u_quad1 rst_n (input)                    u_quad1 side        1     448.5     448.5       5.7       7.0
   u_quad1 wb_ready (output)                u_quad1 side        1     445.9     445.9       8.2       0.0
   u_quad1 wb_valid (input)                 u_quad1 side        1     450.0     450.0       4.2       0.0
   u_quad1 bist_addr (input)                top side            8     437.0     454.5      17.2      17.5
   u_quad1 bist_addr (input)                u_quad1 side        8     447.6     449.0       6.6      17.5
   u_quad1 bist_fail (output)               u_quad1 side       16     438.2     455.6      16.0      19.3
   u_quad1 bist_fail (output)               top side           16     457.3     457.5       3.4      19.3
   u_quad1 disp_desc (input)                u_quad1 side       64     453.4     462.1       7.9       8.7
   u_quad1 ldone_addr (output)              u_quad1 side       10     441.7     464.1      12.4      22.4
   u_quad1 lret_addr (input)                top side           10     454.7     456.5       2.3      22.4
   u_quad1 lret_addr (input)                u_quad1 side       20     441.7     464.1      12.4      22.4
   u_quad1 lret_data (input)                top side          512     434.7     467.7      19.5      33.0
   u_quad1 lret_data (input)                u_quad1 side      512     442.5     462.7      11.6      33.0
   u_quad1 lret_mask (input)                top side           16     454.8     456.4       2.2       6.2
   u_quad1 lret_mask (input)                u_quad1 side       16     450.2     451.6       3.9       6.2
   u_quad1 opnd_data (output)               u_quad1 side     1536     437.4     466.1      16.7      28.7
   u_quad1 opnd_tag (output)                u_quad1 side       24     458.8     459.2       5.0       0.4
   u_quad1 scan_in (input)                  u_quad1 side       16     443.5     456.5      10.7      13.0
   u_quad1 scan_out (output)                u_quad1 side       16     444.1     456.6      10.1      12.5
   u_quad1 wb_addr (input)                  u_quad1 side       10     455.8     456.3       2.1       0.5
   u_quad1 wb_data (input)                  u_quad1 side      512     442.4     460.5      11.7      18.1
   u_quad1 wb_mask (input)                  u_quad1 side       16     448.9     452.2       5.3       3.3
   u_quad2 bist_ce (input)                  top side            1     452.1     452.1       2.1       1.5
   u_quad2 bist_ce (input)                  u_quad2 side        1     453.6     453.6       0.6       1.5
   u_quad2 bist_clear (input)               top side            1     452.5     452.5       1.6       1.9
   u_quad2 bist_clear (input)               u_quad2 side        1     454.5     454.5       0.3       1.9
   u_quad2 bist_cmp (input)                 top side            1     436.7     436.7      17.4      17.9
   u_quad2 bist_cmp (input)                 u_quad2 side        1     454.6     454.6       0.5      17.9
   u_quad2 bist_data (input)                top side            1     439.1     439.1      15.0      30.7
   u_quad2 bist_data (input)                u_quad2 side        1     469.8     469.8      15.7      30.7
   u_quad2 bist_hold (input)                top side            1     461.0     461.0       6.9       6.9
   u_quad2 bist_hold (input)                u_quad2 side        1     454.1     454.1       0.1       6.9
   u_quad2 bist_idle (output)               u_quad2 side        1     454.0     454.0       0.1       2.0
   u_quad2 bist_idle (output)               top side            1     452.0     452.0       2.2       2.0
   u_quad2 bist_run (input)                 top side            1     434.9     434.9      19.2      34.9
   u_quad2 bist_run (input)                 u_quad2 side        1     469.8     469.8      15.6      34.9
   u_quad2 bist_we (input)                  top side            1     436.8     436.8      17.3      16.4
   u_quad2 bist_we (input)                  u_quad2 side        1     453.3     453.3       0.9      16.4
   u_quad2 disp_ready (output)              u_quad2 side        1     453.1     453.1       1.1       0.0
   u_quad2 disp_valid (input)               u_quad2 side        1     448.3     448.3       5.9       0.0
   u_quad2 ldone_valid (output)             u_quad2 side        1     448.5     448.5       5.7       0.0
   u_quad2 lret_credit (output)             u_quad2 side        1     454.2     454.2       0.0      17.2
   u_quad2 lret_credit (output)             top side            1     437.0     437.0      17.2      17.2
   u_quad2 lret_valid (input)               top side            1     453.6     453.6       0.6       7.9
   u_quad2 lret_valid (input)               u_quad2 side        2     448.5     456.3       5.7       7.9
   u_quad2 opnd_valid (output)              u_quad2 side        1     470.1     470.1      15.9       0.0
   u_quad2 rst_n (input)                    top side            1     455.5     455.5       1.3       1.4
   u_quad2 rst_n (input)                    u_quad2 side        1     454.1     454.1       0.1       1.4
   u_quad2 wb_ready (output)                u_quad2 side        1     451.5     451.5       2.6       0.0
   u_quad2 wb_valid (input)                 u_quad2 side        1     455.6     455.6       1.4       0.0
   u_quad2 bist_addr (input)                top side            8     437.0     454.5      17.2      17.7
   u_quad2 bist_addr (input)                u_quad2 side        8     453.2     454.6       1.0      17.7
   u_quad2 bist_fail (output)               u_quad2 side       16     443.8     461.2      10.4      18.9
   u_quad2 bist_fail (output)               top side           16     461.7     462.7       8.5      18.9
   u_quad2 disp_desc (input)                u_quad2 side       64     459.0     467.7      13.5       8.7
   u_quad2 ldone_addr (output)              u_quad2 side       10     447.3     469.7      15.5      22.4
   u_quad2 lret_addr (input)                top side           10     454.7     456.5       2.3      22.4
   u_quad2 lret_addr (input)                u_quad2 side       20     447.3     469.7      15.5      22.4
   u_quad2 lret_data (input)                top side          512     434.7     467.7      19.5      33.6
   u_quad2 lret_data (input)                u_quad2 side      512     448.1     468.2      14.1      33.6
   u_quad2 lret_mask (input)                top side           16     454.8     456.4       2.2       2.4
   u_quad2 lret_mask (input)                u_quad2 side       16     455.8     457.2       3.1       2.4
   u_quad2 opnd_data (output)               u_quad2 side     1536     443.0     471.7      17.6      28.7
   u_quad2 opnd_tag (output)                u_quad2 side       24     464.4     464.8      10.6       0.4
   u_quad2 scan_in (input)                  u_quad2 side       16     449.1     462.1       7.9      13.0
   u_quad2 scan_out (output)                u_quad2 side       16     449.7     462.2       8.1      12.5
   u_quad2 wb_addr (input)                  u_quad2 side       10     461.4     461.9       7.7       0.5
   u_quad2 wb_data (input)                  u_quad2 side      512     448.0     466.1      12.0      18.1
   u_quad2 wb_mask (input)                  u_quad2 side       16     454.5     457.8       3.6       3.3
   u_quad3 bist_ce (input)                  top side            1     452.1     452.1       2.1       2.9
   u_quad3 bist_ce (input)                  u_quad3 side        1     449.2     449.2       5.0       2.9
   u_quad3 bist_clear (input)               top side            1     452.5     452.5       1.6       2.4
   u_quad3 bist_clear (input)               u_quad3 side        1     450.1     450.1       4.1       2.4
   u_quad3 bist_cmp (input)                 top side            1     436.7     436.7      17.4      13.5
   u_quad3 bist_cmp (input)                 u_quad3 side        1     450.3     450.3       3.9      13.5
   u_quad3 bist_data (input)                top side            1     439.1     439.1      15.0      26.3
   u_quad3 bist_data (input)                u_quad3 side        1     465.5     465.5      11.3      26.3
   u_quad3 bist_hold (input)                top side            1     461.0     461.0       6.9      11.3
   u_quad3 bist_hold (input)                u_quad3 side        1     449.7     449.7       4.4      11.3
   u_quad3 bist_idle (output)               u_quad3 side        1     449.7     449.7       4.5       2.9
   u_quad3 bist_idle (output)               top side            1     452.6     452.6       1.6       2.9
   u_quad3 bist_run (input)                 top side            1     434.9     434.9      19.2      30.5
   u_quad3 bist_run (input)                 u_quad3 side        1     465.4     465.4      11.3      30.5
   u_quad3 bist_we (input)                  top side            1     436.8     436.8      17.3      12.1
   u_quad3 bist_we (input)                  u_quad3 side        1     448.9     448.9       5.3      12.1
   u_quad3 disp_ready (output)              u_quad3 side        1     448.7     448.7       5.4       0.0
   u_quad3 disp_valid (input)               u_quad3 side        1     443.9     443.9      10.2       0.0
   u_quad3 ldone_valid (output)             u_quad3 side        1     444.1     444.1      10.1       0.0
   u_quad3 lret_credit (output)             u_quad3 side        1     449.8     449.8       4.3       4.8
   u_quad3 lret_credit (output)             top side            1     454.7     454.7       0.5       4.8
   u_quad3 lret_valid (input)               top side            1     453.7     453.7       0.5       9.6
   u_quad3 lret_valid (input)               u_quad3 side        2     444.1     452.0      10.1       9.6
   u_quad3 opnd_valid (output)              u_quad3 side        1     465.7     465.7      11.6       0.0
   u_quad3 rst_n (input)                    top side            1     455.5     455.5       1.3       5.8
   u_quad3 rst_n (input)                    u_quad3 side        1     449.7     449.7       4.4       5.8
   u_quad3 wb_ready (output)                u_quad3 side        1     447.2     447.2       7.0       0.0
   u_quad3 wb_valid (input)                 u_quad3 side        1     451.2     451.2       3.0       0.0
   u_quad3 bist_addr (input)                top side            8     437.0     454.5      17.2      17.5
   u_quad3 bist_addr (input)                u_quad3 side        8     448.8     450.2       5.3      17.5
   u_quad3 bist_fail (output)               u_quad3 side       16     439.4     456.8      14.8      24.0
   u_quad3 bist_fail (output)               top side           16     462.5     463.4       9.2      24.0
   u_quad3 disp_desc (input)                u_quad3 side       64     454.7     463.3       9.1       8.7
   u_quad3 ldone_addr (output)              u_quad3 side       10     443.0     465.3      11.2      22.4
   u_quad3 lret_addr (input)                top side           10     454.7     456.5       2.3      22.4
   u_quad3 lret_addr (input)                u_quad3 side       20     443.0     465.3      11.2      22.4
   u_quad3 lret_data (input)                top side          512     434.7     467.7      19.5      33.0
   u_quad3 lret_data (input)                u_quad3 side      512     443.8     463.9      10.4      33.0
   u_quad3 lret_mask (input)                top side           16     454.8     456.4       2.2       5.0
   u_quad3 lret_mask (input)                u_quad3 side       16     451.4     452.9       2.7       5.0
   u_quad3 opnd_data (output)               u_quad3 side     1536     438.7     467.4      15.5      28.7
   u_quad3 opnd_tag (output)                u_quad3 side       24     460.0     460.4       6.3       0.4
   u_quad3 scan_in (input)                  u_quad3 side       16     444.7     457.7       9.5      13.0
   u_quad3 scan_out (output)                u_quad3 side       16     445.3     457.9       8.8      12.5
   u_quad3 wb_addr (input)                  u_quad3 side       10     457.0     457.5       3.4       0.5
   u_quad3 wb_data (input)                  u_quad3 side      512     443.7     461.8      10.5      18.1
   u_quad3 wb_mask (input)                  u_quad3 side       16     450.1     453.4       4.0       3.3
   top fill_in_valid (input)                top side            1     452.0     452.0       2.2       0.0
   top fill_out_valid (output)              top side            1     452.0     452.0       2.2       0.0
   top l1_ret_ready (output)                top side            1     435.8     435.8      18.4       0.0
   top l1_ret_valid (input)                 top side            8     435.7     439.1      18.5       3.5
   top rst_n (input)                        top side            1     458.1     458.1       3.9       0.0
   top sfu_ret_ready (output)               top side            1     435.5     435.5      18.7       0.0
   top sfu_ret_valid (input)                top side            8     435.4     437.7      18.7       2.3
   top fill_in_data (input)                 top side          576     450.7     466.4      12.2      15.7
   top fill_out_data (output)               top side          576     450.7     466.4      12.2      15.7
   top l1_ret_addr (input)                  top side           20     441.4     443.2      12.8       1.9
   top l1_ret_data (input)                  top side         1024     435.7     447.8      18.5      12.1
   top l1_ret_mask (input)                  top side           32     440.7     443.4      13.4       2.7
   top l1_ret_quad (input)                  top side            4     435.7     437.9      18.5       2.3
   top sfu_ret_addr (input)                 top side           20     447.9     453.1       6.3       5.2
   top sfu_ret_data (input)                 top side         1024     436.2     458.0      18.0      21.9
   top sfu_ret_mask (input)                 top side           32     447.8     453.0       6.4       5.2
   top sfu_ret_quad (input)                 top side            4     435.4     437.7      18.7       2.3

Before run 018
--------------

On layout run 015 (the rebuild of run 014's commit) the same sessions
failed setup at SS by 31.3 ps on 143 endpoints in func and mbist, and the
port clocks by up to 45.9 ps, because the delay cells in front of the
quadrant clock pins clocked the quadrants' registers 20 to 48 ps after the
top's own; runs/015-quadrant-clocks.rst has the diagnosis and the three
attempts that followed.

How it was run
--------------

The sessions run in the router's timer. In sta one session took about ten
minutes and over 7 GB, and with ``read_spef -reduce`` the top's and the
quadrant's halves of each net no longer joined at the partition pins
(10,977 drivers with only part of their parasitics), so sta was not used.
In the router's timer every session read all parasitics with no warning
and found no loaded driver without them, and took 33 s and 2.1 GB.

Not covered here: the ring clock's port registers (the ring ports run at
100 MHz, asynchronous to ``clk``), the scan enable and ``test_mode``, which
reach every scan flop, and the TT corner. The quadrant's SRAMs have a
single typical view, so their paths are estimates.

Earlier runs
------------

First full pass (flow of commit 61a2fa6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run below read the final stage's outputs written at 18:55 (hrf_quad)
and 19:12 (hailstone_rf), on the flow of commit 61a2fa6. An earlier pair,
copied from the final stage at 18:41 (hrf_quad) and 18:35 (hailstone_rf),
was timed by the same scripts half an hour before and is kept for
comparison.

Slack
~~~~~

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - setup TNS (ps)
     - worst hold (ps)
     - setup into / out of the quadrants (ps)
     - hold into / out of the quadrants (ps)
   * - func, SS
     - -18.4 (246 endpoints)
     - -1,867.9
     - +1.4
     - +30.5 / -18.4
     - +1.4 / +144.4
   * - func, FF
     - 0 (worst +162.9)
     - 0
     - -3.7 (2 endpoints)
     - +193.4 / +233.8
     - -3.7 / +61.4
   * - mbist, SS
     - -18.4 (246 endpoints)
     - -1,867.9
     - +1.4
     - +30.5 / -18.4
     - +1.4 / +144.4
   * - mbist, FF
     - 0 (worst +162.9)
     - 0
     - -3.7 (2 endpoints)
     - +193.4 / +233.8
     - -3.7 / +61.4
   * - shift, SS
     - 0 (worst +561.3)
     - 0
     - +1.6
     - +5,389.8 / +7,455.8
     - +1.6 / +144.4
   * - shift, FF
     - 0 (worst +693.5)
     - 0
     - -4.7 (2 endpoints)
     - +6,686.3 / +7,664.3
     - -4.7 / +61.4

Every setup miss is an operand output of the top (``q0_opnd_data`` and
``q1_opnd_data`` among the worst 50). The path leaves the quadrant's output
register and then passes two or three hold buffers that the top's own
repair put on the port net::

  159.2  649.0 ^ u_quad1/u_issue.g_part[4].part_data[55]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   94.8  836.4 v hold22672/Y (HB3xp67_ASAP7_75t_R)
  117.7  954.1 v hold29017/Y (HB3xp67_ASAP7_75t_R)
         -18.4   slack (VIOLATED)

At the top alone the quadrant is its timing view, and most likely the
view's clock-to-output against the 0 ps minimum output delay made those
buffers look needed there. We have not checked that in the top's own
session. Flat, the quadrant's real clock latency (about 490 ps at the output
register) already holds the path, so the buffers only cost setup. Both hold
misses at FF enter the quadrants' ALU writeback registers from the top's
ports (``q3_wb_data[466]`` into ``u_quad3/g_wb_slice[3].slice_data[82]`` at
-3.7 ps, and the same bit of ``u_quad2`` at -3.6 ps).

Clock arrival at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port register must lie within 5% of the period or 30 ps of the mean
arrival, whichever is wider (41.7 ps at 833 ps, 500 ps in shift). The mean
over the block's 72,783 rising-edge flops is 479.6 ps at SS and 320.6 ps at
FF. Both FF sessions pass, and the SS sessions of func and mbist find six
groups beyond the limit:

==========================================  ========  ==============  ======
group                                       side      arrivals (ps)   offset
==========================================  ========  ==============  ======
``u_quad2`` and ``u_quad3`` ``bist_fail``   quadrant  477.6 to 538.1  58.5
``l1_ret_data``                             top       483.5 to 531.8  52.2
``l1_ret_addr`` and ``l1_ret_mask``         top       484.3 to 527.9  48.4
``u_quad0`` ``opnd_data``                   quadrant  436.8 to 477.4  42.8
==========================================  ========  ==============  ======

The north quadrants are clocked about 30 ps before the south ones
(``lret_data`` registers at 447.7 to 464.2 ps in ``u_quad0`` and ``u_quad1``,
480.9 to 493.8 ps in ``u_quad2`` and ``u_quad3``), and the top's register
ahead of each return link sits at 489.2 to 500.7 ps. The spread across one
link is therefore 53 ps in the north and 20 ps in the south.

Before and after
~~~~~~~~~~~~~~~~

=====================================  ==================  ==================
figure                                 18:41 / 18:35 pair  18:55 / 19:12 pair
=====================================  ==================  ==================
setup WNS at SS (func)                 -37.9 ps            -18.4 ps
setup endpoints violated at SS         1,970               246
worst hold at SS (func)                -3.7 ps             +1.4 ps
worst hold at FF (func)                -8.2 ps             -3.7 ps
port register groups over the limit    8 at SS, 6 at FF    6 at SS, 0 at FF
worst port register offset, SS         88.5 ps             58.5 ps
=====================================  ==================  ==================

On the earlier pair the worst hold misses at FF sat in the top's return
input buffers (``u_load_return.u_sfu_buffer`` and ``u_l1_buffer``, 110 of
the 126 endpoints), whose registers were clocked up to 51 ps after the
mean.

Layout run 008
~~~~~~~~~~~~~~

The same sessions on the final layouts of layout run 008 (flow of commit
a908fd8) give, in func and mbist, -25.6 ps of setup at SS on 78 paths out of
the quadrants (TNS -366.8 ps) and -6.2 ps of hold at FF on 24 paths into
them; setup into the quadrants keeps +47.0 ps at SS, and shift passes at
both corners. The port clock check finds 4 groups over 41.7 ps at SS, the
worst the top side of ``u_quad0`` ``lret_data`` at 45.0 ps from the mean of
470.6 ps.

Layout run 009
~~~~~~~~~~~~~~

On the final layouts of layout run 009 (flow of commit d064897), with the
quadrants' clock pins delayed to the top's mean, the picture turns round.
The quadrants' port registers now sit within 15 ps of the mean of 561.5 ps
at SS, and the misses move to the top's own registers.

==========================  =====================================  ============================
session                     result                                 worst endpoints
==========================  =====================================  ============================
func and mbist, SS, setup   -20.4 ps, 1,523 endpoints, TNS         ``l1_ret_data`` and
                            -16,537.6 ps                           ``sfu_ret_data`` into the
                                                                   return buffers
func and mbist, FF, hold    -8.3 ps, 2 endpoints                   ``l1_ret_ready`` and
                                                                   ``sfu_ret_ready`` outputs
shift, SS                   passes
shift, FF, hold             -6.5 ps, 2 endpoints                   the same outputs
into / out of quadrants     setup -16.0 / +17.8 ps at SS,
                            hold +26.2 / +38.7 ps at FF
==========================  =====================================  ============================

The worst setup path runs from ``l1_ret_data[507]`` through five hold
cells (234 ps) into a gated return-buffer register, and the budget counts
from a register at the flat mean. The same path reads -0.5 ps at the top
alone, whose budgets count from the top's own mean. The port clock check
finds 35 groups over the 41.7 ps limit, all on the top side of the BIST,
reset and return-credit links (the BIST controller's and the return
distribution's registers at 513 to 535 ps), the worst ``u_quad0``
``bist_clear`` at 48.5 ps. Both point at the spread of the top's own tree,
which the next change has to narrow.

Layout run 010
~~~~~~~~~~~~~~

On the final layouts of layout run 010 (flow of commit 38cadab), with the
staging SRAMs on the register tree's leaves and the surplus hold cells taken
out in the top's ECO rounds, hold passes in every session and the port
clocks pass.

==========================  =====================================  ============================
session                     result                                 worst endpoints
==========================  =====================================  ============================
func and mbist, SS, setup   -5.6 ps, 284 endpoints, TNS -520.5 ps  ``l1_ret_data`` and
                                                                   ``sfu_ret_data`` into the
                                                                   return buffers
func and mbist, FF, hold    +8.8 ps
shift, SS and FF            passes, hold +8.8 ps at FF
into / out of quadrants     setup +17.9 / +14.2 ps at SS,
                            hold +39.6 / +66.3 ps at SS
==========================  =====================================  ============================

The misses are the same return data inputs that the flow's final report
shows at -1.4 ps. Flat, their budget counts from the mean of all 72,783
registers (484.7 ps at SS) rather than the top's own, which costs about
4 ps. The port clock check's largest offset is 39.7 ps against the 41.7 ps
limit.

Layout run 011
~~~~~~~~~~~~~~

On the final layouts of layout run 011 (flow of commit 43322bb; the
quadrant's layout is still that of run 009). The top's final stage now
extracts in OpenROAD, as sign-off does, while the quadrant's SPEF comes
from the router's own extraction, which reads less capacitance
(tools/README.rst, Extraction). The sessions were therefore run twice: once
on the SPEF files of the flow, and once with both levels extracted again in
OpenROAD from their final DEF files (``scripts/extract_spef.tcl``), which
``make flat-timing`` now does.

==========================  ===============================  =====================================
session                     flow's SPEF files                both levels from OpenROAD
==========================  ===============================  =====================================
func and mbist, SS, setup   passes, +1.0 ps                  -0.5 ps, 1 endpoint,
                                                             ``q2_opnd_data[929]``
func and mbist, FF, hold    passes, +3.5 ps                  passes, +8.7 ps
shift, SS and FF            passes, hold +3.7 ps at FF       passes, hold +6.9 ps at FF
into / out of quadrants,    +24.2 ps (into) / +1.0 ps (out)  +23.5 / -0.5 ps
SS setup
port clocks                 u_quad0 ``bist_fail``, 44.6 ps   u_quad0 ``bist_fail``, 44.1 ps
                            over 41.7 ps                     over 41.7 ps
==========================  ===============================  =====================================

The return inputs of run 010 pass now. The one setup miss runs from a
register in u_quad2, clocked at 552.8 ps at SS, through the top to its
output port. The port clock miss is the u_quad0 side of ``bist_fail``:
its 16 registers lie at 458.7 to 475.1 ps, where the top's mean, which
the heavier extraction of the top moved to 502.9 ps, is 44.1 ps later.
Run 010 read 39.7 ps on the same check with the lighter extraction on both
levels. Both misses are listed in signoff/pending.
