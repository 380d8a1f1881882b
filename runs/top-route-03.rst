Top route 03: chains kept by clock gate, detailed route of the top
==================================================================

Run
---

Two scratch builds of the top, each with ``make -f flow/top/top.mk BUILD_ROOT=... NUM_CORES=6``, on
views written by ``flow/top/lane_views.tcl`` from the clock-tree database of "Lane route 03" (the
lane was being routed). The first, on commit 6a1d53f, stitched the top's chains by location and went
to global route. The second, with the chains kept by clock gate (``flow/top/scan_order.tcl``, landed
in 65b1e93), went on through detailed route. Neither is signed off; they were run to choose the
stitch and to see whether the top's detailed route ends before the official run started.

Cause
-----

In the first build the hold repair after the tree inserted 6,069 buffers, 17% of the top's cells.
Traced from the head of each string of hold buffers to the scan input it ends on, 2,482 of the
3,148 strings fed a scan input, and 1,411 of those joined registers behind different clock gates::

  62 u_assembler/g_slot[2].u_gate.u_icg -> port:clk_core
  51 u_assembler/g_slot[1].u_gate.u_icg -> port:clk_core
  36 u_fifo_write/g_entry[5].u_gate.u_icg -> u_fifo_write/g_entry[4].u_gate.u_icg
  34 u_fifo_write/g_entry[1].u_gate.u_icg -> u_fifo_write/g_entry[5].u_gate.u_icg

The chains took their registers in order of location only, so a chain through the FIFO's storage
stepped between the eight entries' gates at almost every register. The tree balances gated branches
against each other only coarsely, and a shift step between them needs hold buffers.

Fix
---

Each chain still takes one strip of its domain, west to east, and now runs through the strip one
clock gate at a time, in the order of the gates' mean x. Counted on the same globally placed
database, before and after:

=============  ======  ==============================  ==============================
domain         flops   steps across gates, before       steps across gates, after
=============  ======  ==============================  ==============================
clk_core       4,124   689 (chain wire 47.1 mm)         27 (45.0 mm)
clk_ingress    1,190   1,011 (3.3 mm)                   32 (8.9 mm)
=============  ======  ==============================  ==============================

Figures
-------

=====================================  ==================  ==================
item                                   by location         by clock gate
=====================================  ==================  ==================
hold buffers, repair after the tree    6,069               3,545
setup WNS at SS after the tree         0                   0
worst hold slack at FF after the tree  +14.9 ps            +14.9 ps
global route overflow                  0                   0
routing resources used                 6.79%               6.77%
wirelength after global route          430,074 um          427,207 um
hold buffers, repair at global route   389                 345
setup WNS at SS after global route     +3.8 ps             +0.6 ps
=====================================  ==================  ==================

The detailed route of the second build ended with no violation, at six threads and with the lane's
detailed route sharing the machine::

  iteration 0   10,987   36 min
  iteration 1    1,362   40 min
  iteration 2      891   16 min
  iteration 3       25    7 min
  iteration 4        3    1 min
  last               0   103 min in all, peak 15.3 GB

The first pass left as many violations as the trial of "Top route 01" (11,289), so the hold
buffers were not what slowed that run's router. The router's report by layer was not read.

Not done
--------

No final report, GDS or sign-off of either scratch build; the official top run on the routed lane's
views follows with the same flow.
