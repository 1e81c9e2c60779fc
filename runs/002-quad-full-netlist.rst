Run 002: quadrant with eight ALU write entries, judged at global route
=====================================================================

The netlist (71,684 cells, 16,295 registers, 280 clock gates) has every
register clocked. The outline grew to 196.992 x 259.2 um (62.9 % from the
synthesized area), with 10.8 um pin channels. After scan, taps and repair
the core is 68 % full.

Placement closed (WNS 0.0 ps, TNS 0). Global route has no real overflow::

  [INFO GRT-9010] 2390 gcell edges exceed the adjusted capacity by 2434 tracks; all have free tracks.

On routed wires every path still met, but the functional SRAM paths fell
short of the 40 ps that they must keep:

======================================  ==========  ==============
Path                                     placed      global route
======================================  ==========  ==============
into the macros (wd_in, addr_in)          +64.3 ps    +17.0 ps
out of the macros (rd_out)                +82.0 ps    +26.5 ps
worst register to register                 0.0 ps     +16.1 ps
======================================  ==========  ==============

Both worst SRAM paths start at a register whose select fans out to a whole
slice: ``g_bank[3].u_arbiter.write_select[3]`` reaches ``wd_in[36]`` of
macro 14 through a tree of buffers (48 and 26 loads on its last two
levels), and ``u_collect.g_collector[1].collector_bank[0]`` reaches slot
3's data through six buffers and then a chain of four small inverters that
the placement estimate had judged fast enough. Repair had sized those paths
against the placement estimate, which undercounts the detours of the routes
out of the pin channels.

Fix for the next run: repair again on the global routes with 40 ps to
spare (run 004).

An earlier trial on a scratch netlist had shown 136 % demand near
(182, 50) um, where the 540 return-link pins entered beside the south
macros and their wires could leave only on M6 over the macros. The link
pins were moved to the south end of the band between the rows before this
run, and the hot spot is gone.
