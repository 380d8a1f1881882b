Top route 01: clock trees, global and detailed routing of the top
=================================================================

Run
---

``make -f flow/top/top.mk lane-views top-place NUM_CORES=3`` and ``top-cts`` with the same, then
``top-grt`` and ``top-route`` with ``NUM_CORES=4``, in a build folder of its own, on the RTL of the
landing that moved the resets to clock edges. Each later target was given ``-o`` for the stages
before it, so that neither the new lane views nor the thread count redid them.

The lane had not been routed yet. Placement used the views that ``lane-views`` wrote from the
lane's placed database. From the clock tree on, the SS, TT and FF views were written by the same
script, changed to time the clock as propagated, from the lane's clock-tree database of that time
(``4_cts.odb`` of the lane's own build), because the placed lane's clock pin is an unbuffered net
(see below). The abstract was the same byte for byte. Every figure here therefore rests on the
lane's views before routing.

Clock tree
----------

The first tries ran on an earlier placement of this run, made before the landing's last edits to
``top_reset.sv`` and ``top_fifo_write.sv`` (its tree came out the same). The first one, on the
placed views, let the tree builder balance the lanes itself. It read their insertion delay, split
``clk_core`` into a macro tree (four lanes and five clock gates, the memories being off the net
already) and a register tree, and delayed the register tree to match::

  [INFO CTS-0011]  Clock net "clk_core" for macros has 9 sinks.
  [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 3565 sinks.
  [INFO CTS-0036]  inserted 1212 delay buffers
  14167.54 source latency u_reset.u_core_sync.stage4$_DFF_P_/CLK ^

The placed lane's view gives its clock pin 2,983 fF and 681 ps of insertion delay, both from the
bare clock net, and the macro tree under four such pins was several ns slow. The lanes now leave the
net before the tree is built as well (``flow/top/pre_cts.tcl``). The memories are hung beside
the nearest leaf buffer, and each lane gets its own BUFx12, tapped by the mean register arrival less
the lane's insertion delay (``flow/top/post_cts.tcl``). With the placed views that put the lane pins
at 1.9 ns (a BUFx12 into 3 pF), and setup repair started at -1,170 ps, so the views were written
from the lane's clock-tree database instead: 15.7 fF and 405.5 ps at SS.

The second try then ran out of hold buffers::

  [INFO RSZ-0046] Found 3683 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 7991 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The worst endpoints were the memories' write data (-257 ps) and the scan inputs of the spine
buffer. A timing repair that stops this way now leaves the rest to global route and says so in the
log, and clock gates whose registers are early by more than 20 ps get a BUFx2 chain ahead of their
clock pin. In this run the four assembler gates were 26 to 33 ps early and got one BUFx2 each
(22 to 24 ps).

=================================================  ===========  ===========
item (after repair, placement parasitics)          SS           FF
=================================================  ===========  ===========
``clk_core`` top registers, arrival (ps)           436 to 604   251 to 407
``clk_core`` top registers, mean arrival (ps)      492.6        316.3
``clk_ingress`` registers, arrival (ps)            210 to 221   121 to 127
lane insertion delay from the view (ps)            405.5        282.3
lane pin target when the lanes were tapped (ps)    79.2
lane clock pins, fed from the root (ps)            144 to 211   97 to 149
=================================================  ===========  ===========

Arrivals are the mean of the early and late arrival of the rising edge, with the clock wires
estimated as M5, as the tree was built. With the kit's own clock-wire estimate (51 ohm/um) the
same database reads 436 to 764 ps at SS, and 23 clock pins (the inputs of 21 leaf buffers and of
two memory clock buffers) exceed the 320 ps slew limit, up to 365 ps.
Routed extraction decides which estimate holds, and this run did not reach it.

Even the root reaches the lane pins later than the target, so the lanes' registers trail the
top's mean by 57 to 124 ps at SS and 63 to 115 ps at FF (lane 1 least, lane 3 most). The
clock-tree stage's repair put 58 buffers on 17 nets for slew, fixed 147 setup endpoints (worst
-57.6 ps, on a lane return register) and inserted 6,896 hold buffers for 3,348 endpoints (worst
-168.3 ps at ``u_regroup.u_ram_h1_m2/u_ram/wd_in[13]``). Afterwards setup WNS was 0 and the worst
hold slack +8.1 ps, with no slew, capacitance or fanout violation.

The hold buffers are the weakness of this tree. The memories' write registers sit behind the
collector's clock gate, whose branch is the earliest of the tree, while the memory is clocked with
the registers around it, and the fakeram wants 50 ps of hold besides.

Global route
------------

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M6             1174818         90626            7.71%             0 /  0 /  0
  M7             1156676         11623            1.00%             0 /  0 /  0
  Total         10058095        663987            6.60%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 438770 um

No overflow after ten extra iterations. The repair on global-route parasitics fixed 94 slew
violations with 109 buffers, found no setup violation and inserted 339 hold buffers for 419
endpoints. At the end of the stage setup WNS was 0 (worst +1.4 ps) and no hold check failed. Six
slew violations were left, the worst three::

  wire7044/A                            320.00  394.99  -74.99 (VIOLATED)
  wire7082/A                            320.00  356.89  -36.89 (VIOLATED)
  scan_out_buffer_72/Y                  320.00  354.14  -34.14 (VIOLATED)

A second global route, after detailed routing had been stopped, set the clock layers to M4 to M7
in the hook first, since the trees were built with their wires timed as M5 and M2 and M3 have about
twice its resistance. It took 842 s and wrote the same database, checksum for checksum
(``d10782223a4e9bfecd87`` in the flow's log), so the setting changed nothing and was taken out
again. A fresh session on the clock-tree database with placement parasitics read
the worst hold slack as -160 ps with the kit's clock-wire estimate and +5 ps with the clock wires
as M5, so the layers that the clock wires finally take matter, and only extraction will tell.

Detailed route
--------------

Detailed routing ran with the flow's settings on four threads. Its first pass took 50 minutes and
ended with 11,289 violations, most of them on M2 and M3::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short                0   1060     45    190     13    200     15     55     12    110      5     25
  eolKeepOut           0   3099      0    291      0    284      0     19      0      3      0      1
  Recheck             10   1987      0   1305      0    408      0     74      0     31      0      3
  [INFO DRT-0267] cpu time = 03:12:25, elapsed time = 00:49:47, memory = 13137.35 (MB), peak = 14120.06 (MB)

The router's own count gave a peak of 14,120 MB in the first pass, above the 12 GB that this work
was allowed, and the second pass had reached 10% (10,757 violations) after six minutes. It was
stopped there, because neither it nor the final report, extraction and sign-off after it could
finish in the time left.
Nothing after global route exists from this run. Where the violations cluster was not analysed;
the router's report is written only at the end.

Sign-off, in part
-----------------

Without a routed database, ``signoff run signoff/mimodet.toml --only placement,macros,grid`` was
run on the global-routed database in the place of ``final.odb``, from a copy of the working tree::

  FAIL  placement    4 of 5 items passed, 16 s
          fail pending/*: nothing fails under the pending row mimodet:placement: remove the row
  OPEN  grid         6 of 7 items passed, 103 s
          fail pins: 14806 supply pins are on no net of their kind (global_connect ties cells that were added late)
  FAIL  macros       11 of 12 items passed, 133 s
          fail pending/*: nothing fails under the pending row mimodet:macros: remove the row

Placement and macros passed every item of their own, and fail only because their pending rows no
longer cover a failure. The supply pins that the grid check found unconnected belong to the cells
that the clock-tree and global-route repairs added: the flow connects them only in its final stage,
which this run did not reach. ``post_cts.tcl`` now runs ``global_connect`` after its own repair
too; that change came after the run and has not been run.

Crowding
--------

Cell area in 10 um tiles of the global-routed database shows where the router most likely
struggles. The densest tiles all lie in the strip just above the regroup memories, at the bottom of
the lane feed band, and each holds about 200 hold buffers::

  tile x 310-320 um y 60-70 um: cells 73% of the tile, 179 hold buffers
  tile x 360-370 um y 60-70 um: cells 72% of the tile, 223 hold buffers
  tile x 350-360 um y 60-70 um: cells 71% of the tile, 209 hold buffers
  tile x 280-290 um y 60-70 um: cells 65% of the tile, 168 hold buffers

Counted by the cell that each hold-buffer chain ends on, 2,574 of the chains feed a scan input and
196 a memory input (164 write data, 32 address). The scan chains, stitched by location across
branches of the tree that differ by up to 170 ps, are therefore the main cost. The same tiles held
52 to 54% after placement, so the hold buffers took them from about half to nearly three quarters.

Times
-----

=============================  =======  =========
stage                          seconds  threads
=============================  =======  =========
lane views, 3 corners          317      3
synthesis                      94       3
floorplan to grid              229      3
placement                      1,517    3
clock tree and repair          515      3
global route and repair        1,030    4
detailed route, first pass     2,987    4
=============================  =======  =========

Global route spent 456 s of its time in pin access, and detailed route about ten minutes on
loading, pin access and track assignment before its first pass.

Not done or not checked
-----------------------

* Detailed routing did not finish, so there is no routed database, extraction, final report, GDS,
  final netlist or routed picture from this run, and sign-off's timing and routing groups were not
  run.
* The lane had no routed views and no GDS. The figures rest on views from its clock-tree database.
* The six slew violations left at global route were not repaired, and their cause was not traced.
  Five are inputs of repeaters (``wire*``, ``place*``), one the output of the port buffer of
  ``scan_out[72]``.
* 6,594 hold buffers remain in the global-routed database, 19% of its 35,096 cells (26,418 after
  placement). The memories' clocks should be tapped by the arrival of the collector's write
  registers rather than by distance. The scan inputs, which take most of the rest, were not traced
  to their chains.
* The lanes trail the top's registers by up to 124 ps, because even the clock root reaches their
  pins late. The top's register tree (depth 9 to 10, mean 493 ps at SS) is where that time is.
