BIST fault sweep
================

``make bist-sweep`` runs the bench's ``bist_fault`` test once for each of the
72 macros, in the simulator (four-state), with a single stuck-at bit placed in
that macro's model through ``hrf_fault_pkg``: a random entry and bit, stuck at
a random value, chosen by the seed. Each run starts BIST over the ring, polls
STATUS until done, reads the nine RESULT registers and checks that exactly
the faulted macro's bit is set.

Run at commit 26dbe76 (RTL of eef2877): 72 of 72 runs pass, every fault is
caught and named by its index, and no other macro reports a fail. BIST took
32 status polls in each run. Lines of build/tb/bist-sweep/summary.txt::

   macro 0: fault in macro 0: entry 139 bit 54 reads 0 | BIST done after 32 polls, results 000000000000000001 | BENCH PASS
   macro 1: fault in macro 1: entry 183 bit 103 reads 0 | BIST done after 32 polls, results 000000000000000002 | BENCH PASS
   macro 15: fault in macro 15: entry 231 bit 55 reads 1 | BIST done after 32 polls, results 000000000000008000 | BENCH PASS
   macro 16: fault in macro 16: entry 238 bit 25 reads 0 | BIST done after 32 polls, results 000000000000010000 | BENCH PASS
   macro 62: fault in macro 62: entry 27 bit 94 reads 1 | BIST done after 32 polls, results 004000000000000000 | BENCH PASS
   macro 63: fault in macro 63: entry 37 bit 25 reads 0 | BIST done after 32 polls, results 008000000000000000 | BENCH PASS
   macro 64: fault in macro 64: entry 51 bit 60 reads 1 | BIST done after 32 polls, results 010000000000000000 | BENCH PASS
   macro 65: fault in macro 65: entry 29 bit 37 reads 1 | BIST done after 32 polls, results 020000000000000000 | BENCH PASS
   macro 70: fault in macro 70: entry 109 bit 3 reads 1 | BIST done after 32 polls, results 400000000000000000 | BENCH PASS
   macro 71: fault in macro 71: entry 85 bit 19 reads 1 | BIST done after 32 polls, results 800000000000000000 | BENCH PASS

Not covered: faults in more than one macro at once (the ``bist_fault`` run of
the regular bench places three), coupling and address-decoder faults (the
models only take a stuck-at bit), and the sweep on a netlist.
