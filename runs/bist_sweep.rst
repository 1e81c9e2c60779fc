=====================================
BIST sweep: one faulted macro at a time
=====================================

The memory test must catch a single-bit fault in any of the 72 macros and name
the macro by its index. ``make bist-sweep`` runs the bench once for each index
``m`` from 0 to 71 with ``+test=bist_fault +faults=m +seed=m``. At time 0 the
bench sets ``hrf_fault_pkg`` so that the macro model with index ``m`` reads one
bit of one entry as a constant (a stuck-at fault on read). The seed draws the
entry (0 to 255 for a quadrant macro, 0 to 127 for a staging macro), the bit (0
to 127, or 0 to 63) and the stuck value. The bench then starts BIST over the
ring, polls STATUS until the run has been busy and is done, and reads RESULT0 to
RESULT8. The run fails unless the 72 result bits are exactly bit ``m`` and
STATUS reads 0x0A (done, any fail). It then clears the fault, runs BIST once
more and expects all 72 bits clear, which shows that the sticky bits are
cleared at the start of a run. Last, it reads every register of every quadrant
and expects zero.

Result
======

The sweep ran on the RTL of commit 28975ee in the simulator, two runs at a time,
in 72 s. Every run ended with BENCH PASS. 33 faults were stuck at 0 and 39 at
1.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - macros
     - runs
     - outcome
   * - quadrant 0, indices 0 to 15
     - 16
     - each caught, RESULT shows only its own bit
   * - quadrant 1, indices 16 to 31
     - 16
     - each caught, RESULT shows only its own bit
   * - quadrant 2, indices 32 to 47
     - 16
     - each caught, RESULT shows only its own bit
   * - quadrant 3, indices 48 to 63
     - 16
     - each caught, RESULT shows only its own bit
   * - staging macros, indices 64 to 71
     - 8
     - each caught, RESULT shows only its own bit

Lines from build/tb/bist-sweep/summary.txt (fault, the results as a 72-bit
hexadecimal number, last line of the run)::

   macro 0: fault in macro 0: entry 139 bit 54 reads 0 | BIST done after 32 polls, results 000000000000000001 | BENCH PASS
   macro 21: fault in macro 21: entry 20 bit 94 reads 1 | BIST done after 32 polls, results 000000000000200000 | BENCH PASS
   macro 63: fault in macro 63: entry 37 bit 25 reads 0 | BIST done after 32 polls, results 008000000000000000 | BENCH PASS
   macro 64: fault in macro 64: entry 51 bit 60 reads 1 | BIST done after 32 polls, results 010000000000000000 | BENCH PASS
   macro 71: fault in macro 71: entry 85 bit 19 reads 1 | BIST done after 32 polls, results 800000000000000000 | BENCH PASS

After commit 835b7eb the sweep ran again with the same draws, and all 72 runs
passed. We also ran ``bist_fault`` in the simulator against copies of both
collars, kept outside the repository, in which the fail bit of one chosen
instance never sets. The run failed for each of the 72 instances, and its first
error named that macro's bit in RESULT0 to RESULT8. The bench before 835b7eb
caught only instances 5, 38 and 70. In the quadrant's sign-off mutants check
the fail flag of ``u_banks.g_macro[8]`` stuck at 0, a survivor before, is now
caught by ``test=bist_fault``.

On the final netlists
=====================

Sign-off's gatesim check runs every bench run, ``bist``, ``bist_fault``
and ``bist_traffic`` among them, on a level's final netlist, with the other
level as RTL. In the quadrant's whole run on layout run 015 (commit
ff71d7f) and in the top's on layout run 018 (commit 700e73f) it passed 24
of 24 runs at each level. The top's ``bist_fault`` run with seed 1 on the
top's final netlist read, BIST run by BIST run, and checked each result
against the macros it had faulted:

::

   cycle 3863: BIST done after 32 polls, results 000000000000000020
   cycle 13887: BIST done after 32 polls, results 000000004000000000
   cycle 17501: BIST done after 32 polls, results 400000000000000000
   cycle 21114: BIST done after 32 polls, results e12bdadb7fc52fe828
   cycle 24728: BIST done after 32 polls, results 1ed42524803ad017d7
   cycle 28341: BIST done after 32 polls, results 000000000000000000
   BENCH PASS

The sweep by index above was run on the RTL only; it was not repeated on
the netlists.

What was not checked
====================

The sweep used the RTL and the project's macro models, not a netlist. It tried
one fault a macro, at one drawn entry and bit, and only stuck-at faults on read.
Faults that March C- is known to catch in other ways (transition and coupling
faults, address decoder faults) were not injected, since the models offer no
way to inject them. Two faults in one run are not tried by the sweep.

The bench's ``bist_fault`` run, one of the twelve sign-off runs, faults macros
5, 38 and 70 in turn and then every macro over two more BIST runs: a half of the
macros drawn from the seed, each with its own fault, and then the other half.
Each run expects exactly its faulted macros in RESULT0 to RESULT8, so a fail bit
stuck at 0 or 1 in any of the 72 collars fails the run. With seed 1 the halves
are 36 macros each (results ``4f30eb54d382d8c4fc`` and ``b0cf14ab2c7d273b03``).
The sweep's runs name their macro with ``+faults=m`` and skip the two halves.
