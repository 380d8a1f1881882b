Lane route 01: clock tree and global route, detailed route stopped
===================================================================

Run
---

``make -f flow/lane/lane.mk lane-place lane-cts lane-global-route lane-route`` in
``build/mimodet_lane`` at 8 threads, on the RTL and settings of run record "Lane placement 03"
(8 multipliers, 83,648 synthesised cells, before the accumulators were sized by the schedule's
proof). Placement at 8 threads gave the same 81,260 cells and +4.9 ps of setup at SS on ideal
clocks. The stages from the clock tree on read ``flow/lane/route.mk``. This is the first run of
the lane past placement.

The detailed route never finished. Both attempts were ended by signal 15 while the machine had
3 to 4 GB of its 48 GB free and the router held 25 to 27 GB:

* the full route, 50 minutes in, early in its second iteration, after 21,706 violations at the end
  of the first;
* a second route from the same global route in a scratch folder, capped at one iteration
  (``DETAILED_ROUTE_END_ITERATION=0``), 39 minutes in, at 80% of that iteration.

The first iteration of the full route left these markers, 70% of them on M2::

  [INFO DRT-0199]   Number of violations = 21706.
  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  EOL                  0      0    999      0    108      0     75      0      4      0      0
  Metal Spacing       98      0    341      0    847      0    216      0     49      0      2
  Recheck             13      0   5147      0   2964      0    583      0     79      0      7
  Short                0      1    901     18    162     11    240      4     58      1      5
  eolKeepOut           0      0   7809      0    379      0    307      0     15      0      0

Whether later iterations would have cleared them is not known. So there is no routed database,
GDS, extracted timing or view of the routed lane, and sign-off was not run. The build folder is now being rebuilt from the new RTL (below), so the figures above
it are of the earlier lane.

Clock tree
----------

The tree builder made one tree of ``BUFx12_ASAP7_75t_L`` for the 5,829 register sinks and a
separate one for the 92 clock gates, and inserted 17 delay buffers to balance them. The memories'
clock pins went to the register tree's leaves::

  clock tree: u_queue/g_bank\[0\].u_sram/u_ram joins clknet_leaf_150_clk_core_regs
  clock tree: u_queue/g_bank\[2\].u_sram/u_ram joins clknet_leaf_217_clk_core_regs
  clock tree: clk_core mean arrival 318.3 ps at slow
  clock tree: clk_core mean arrival 189.3 ps at fast

Repair after the tree, placement parasitics, both corners::

  [INFO RSZ-0094] Found 199 endpoints with setup violations.     (WNS -70.9 ps)
  [INFO RSZ-0046] Found 4044 endpoints with hold violations.     (WNS -95.0 ps, memory wd_in)
  [INFO RSZ-0032] Inserted 6415 hold buffers.
  clock tree: slow setup WNS -0.3 ps, TNS -0.3 ps; hold WNS 25.0 ps, TNS 0.0 ps
  clock tree: fast setup WNS 256.3 ps, TNS 0.0 ps; hold WNS 14.5 ps, TNS 0.0 ps

The hold buffers added 3.4% of cell area. Counted on the globally routed database, 3,369 of its
5,871 hold buffers drive a scan input and 2,216 more drive other hold buffers, while 75 of the 296
memory inputs have any (305 buffers, at most 7 in a chain). The shift paths, which the flow times
because ``scan_en`` is free, take the repair, not the memories. A chain stitched by location steps
between registers behind a clock gate and free-running ones, whose clocks differ by tens of ps.

Global route
------------

No overflow, with the adjustments of ``route.mk`` (60%, 45%, 30%, 20% and 15% on M2 to M6)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              295119        168474           57.09%             0 /  0 /  0
  M3              558589        267471           47.88%             0 /  0 /  0
  M4              562996        210697           37.42%             0 /  0 /  0
  M5              641203        162976           25.42%             0 /  0 /  0
  M6              341778         66928           19.58%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 658022 um

Repair on global-route parasitics found 23 slew faults (29 buffers), 344 setup endpoints at
-89.0 ps and 462 hold endpoints (582 buffers). After it, timed in a separate session on the same
estimate, SS setup WNS was -1.8 ps (TNS -4.0 ps) and FF hold +15.0 ps, at 56% utilisation.

The worst setup path starts at ``u_engine/gen_mac[3].u_mac/gen_sum_stage.shift_s5[1]``, passes a
fan-out of 29 and 17 gates of the unit's shift and saturation, and crosses the engine through two
buffers (143 ps of wire on one) and three gates into ``gen_kind[0].gen_register[14]...value_q[13]``.
Its launch clock arrives at 361.6 ps and its capture clock, behind a clock gate, at 291.9 ps, so
70 ps of the cycle go to the two trees' difference.

The final report script and the view script were run on this database with a SPEF written from
the global-route estimate, only to prove them. The final report gave 90,361 cells, 11,575 um2,
55.6% utilisation, 15.7% SLVT, SS setup +11.3 ps, FF hold +13.9 ps and a mean clock arrival of
330.5 ps (SS) and 198.4 ps (FF). The views gave a clock-to-output of 603.5, 446.1 and 357.3 ps at
SS, TT and FF, and the abstract 849 M6 bands. None of these is a figure of a routed lane.

The rebuild on the new RTL
--------------------------

The rebuild of ``build/mimodet_lane`` on the RTL with the accumulators sized by the schedule's
proof (71,035 synthesised cells) runs the same scripts. Its logs give, after the tree::

  clock tree: clk_core mean arrival 317.8 ps at slow
  clock tree: clk_core mean arrival 188.4 ps at fast
  [INFO RSZ-0032] Inserted 5737 hold buffers.
  clock tree: slow setup WNS 11.4 ps, TNS 0.0 ps; hold WNS 35.9 ps, TNS 0.0 ps
  clock tree: fast setup WNS 283.3 ps, TNS 0.0 ps; hold WNS 13.6 ps, TNS 0.0 ps

and at global route no overflow (M2 54.5%, M3 46.6%, 546,306 um of wire), 24 setup endpoints
repaired to +0.7 ps and 213 hold buffers, in 17 minutes. Its detailed route held 22 GB, ended its
first iteration after 25 minutes with 19,520 markers (69% on M2, in the same mix as above) and was
in its second when this record was written.

Stage times of the earlier lane
-------------------------------

=====================================  ========
stage                                  seconds
=====================================  ========
synthesis                              202
floorplan to grid                      144
global placement, stitch               759
detailed placement, repair             280
clock tree, repair                     462
pin access                             528
global route                           354
repair and reroutes on global route    1,137
detailed route, first iteration        2,160
=====================================  ========

Failed or not checked
---------------------

* Detailed route, fillers, extraction, the final report on extracted parasitics, GDS, views of
  the routed lane, the routed picture and every sign-off check: not reached.
* The router needs about 27 GB for this lane at 8 threads and its first iteration takes 36 minutes.
  It must run when the machine has that memory to spare.
* IR drop was not measured on this lane. A trial ``analyze_power_grid`` on an earlier placed lane
  with the flow's default activity read 2.93% at 0.63 V against the lane's limit of 1.0%, which
  sign-off's workload power may or may not confirm.
* The 70 ps between the gated and the free tree costs setup on the worst paths and hold buffers on
  the scan paths. Balancing the trees, or stitching the chains by clock branch, was not tried.
