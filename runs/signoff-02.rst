Sign-off 02: the top's ECO again, with the port budgets counted as sign-off counts them
=========================================================================================

Run
---

``make signoff SIGNOFF_FLAGS=--record`` in the clone that ran sign-off run ``signoff-01``, after a
pull to commit b927f06, whose only flow change is the top's ECO stage
(``flow/scripts/routed_eco.tcl`` and its target in ``flow/top/top.mk``). Every stage whose inputs
were unchanged in content was up to date from ``signoff-01``: the whole lane, and the top from
synthesis to its detailed route. The run therefore ran the top's ECO, its final stage, both levels'
sign-off and every own check. It is not a run from a clean build and does not answer the run time.

The ECO's change (specification, "Port budgets" in the top's flow):

* It loads the routed top's constraints without their port delays, reads the extracted SPEF, and
  only then sources the SDC, so that the register that the port budgets count from is chosen on the
  extracted wires, as sign-off chooses it. Before, the flow kept the register that the clock-tree
  stage chose on placement estimates (``u_readout/beat_data[34]``), whose clock came 8.6 ps earlier
  at SS than sign-off's choice on the routed top of ``signoff-01``; the flow then read the input
  ``m_axis_llr_tready`` at +1.3 ps where sign-off read -7.3 ps, and the ECO's hold repair had put a
  fourth hold buffer on that input (``hold15948``).
* Its constraints stand in for the routed top's in the ECO's folder, so the final stage's report
  counts from the same registers.
* Setup is repaired to a margin of 5 ps, for the new and resized nets, which the ECO times on
  estimates.

Stage table (``scripts/signoff_timeline.py`` on ``build/checks/signoff``)::

  commit b927f06ec9c7c0a3f82031a1c1051f89a59f9da9 (tree changed)
  started 2026-12-21 23:19:57 UTC, took 8491 s, exit 0
  peak memory in use 41681 MB at 00:32:21 UTC

  ========================  ============  =======  ==============
  stage or item             start (h:mm)  minutes  peak GB in use
  ========================  ============  =======  ==============
  own/reset_xcheck          0:00          0.2      \-
  level/mimodet_lane        0:00          42.7     40.0
  own/lane_final_floorplan  0:00          0.8      5.0
  own/lane_scan_shift       0:00          3.0      11.8
  mimodet/eco               0:00          56.5     40.0
  own/lane_output_ratio     0:42          1.8      22.1
  mimodet/final             0:56          9.7      4.1
  level/mimodet             1:06          63.0     40.7
  own/top_final_floorplan   1:06          0.2      \-
  own/top_scan_shift        1:06          13.1     40.7
  own/bench_figures         2:09          0.9      7.9
  own/final_no_256x128      2:09          0.0      7.5
  own/final_slvt_share      2:09          0.1      7.5
  own/top_flat_timing       2:09          12.1     22.5
  own/ir_drop_split         2:09          0.0      \-
  ========================  ============  =======  ==============

"Tree changed" is ``runs/signoff.csv``, which ``--record`` rewrites. Memory is the whole machine's,
and from 0:46 it includes scratch runs beside this one (the clock tree and global route of
"Top early views 01", then the ECO of "Top ECO step 01").

ECO
---

::

  eco: clk_core mean arrival 442.5 ps at slow
  eco: clk_core mean arrival 287.6 ps at fast
  eco: port budgets of clk_core count from u_lane_feed2.entry[0][166]$_DFFE_PP_/CLK
  eco: port budgets of clk_ingress count from u_fifo_write/storage[424]$_DFF_P_/CLK
  eco: before slow setup WNS 1.5 ps, TNS 0.0 ps; hold WNS 24.4 ps, TNS 0.0 ps
  eco: before fast setup WNS 250.8 ps, TNS 0.0 ps; hold WNS -3.4 ps, TNS -3.4 ps
  eco: 653 port registers, 8 given delay cells
  eco: 164 nets routed again
  eco: after slow setup WNS 5.4 ps, TNS 0.0 ps; hold WNS 23.7 ps, TNS 0.0 ps
  eco: after fast setup WNS 250.8 ps, TNS 0.0 ps; hold WNS 15.1 ps, TNS 0.0 ps

The setup repair swapped two cells on the FIFO read side to a faster Vt (+1.5 to +5.4 ps) and the
hold repair inserted 64 buffers (103 on ``signoff-01``). The router's own schedule took 22.2, 17.6
and 2.9 minutes on its first three passes (491, 156 and 155 violations left), then 2.7 and 2.3
minutes to 2 and to none: 47.8 minutes in all, pin access and track assignment included.

Final report of the top (the flow's own extraction)::

  cells 36558 (taps, fill and macros aside), area 5070.6 um2, flops 5330
  utilisation 64.4% (cells and macros over a core of 160427 um2)
  vt mix: LVT 10332, RVT 23261, SLVT 2965 (8.1% SLVT)
  slow: setup WNS 5.5 ps, TNS 0.0 ps; hold WNS 13.4 ps, TNS 0.0 ps
  fast: setup WNS 250.8 ps, TNS 0.0 ps; hold WNS 12.5 ps, TNS 0.0 ps

The flow's setup at SS, +5.5 ps, is sign-off's to the tenth of a ps.

Verdicts of the run
-------------------

::

  SIGNOFF PASS mimodet_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL mimodet (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
    fail pending/setup/func/SS: nothing fails under the pending row mimodet:slack:setup/func/SS: remove the row

Every check of the top passed; the only failure was the row of ``signoff/pending`` that listed the
miss of ``signoff-01``, under which nothing failed any more. Sign-off's figures of the top: setup
+5.5 ps at SS (``u_fifo_read/read_pointer[0]`` to ``u_fifo_read/beat_data[4]``), +170.5 ps at TT
and +250.8 ps at FF (both on ``m_axis_llr_tready`` to ``u_egress.skid_beat[43]``), hold +13.7 ps
at SS and +12.5 ps at FF, port skew of ``clk_core`` 52.7 ps against 58.1 ps, no slew miss (worst
251.3 ps against 320 ps).

Own checks::

  reset_xcheck           PASS  reset_xcheck: PASS mimodet
  lane_final_floorplan   PASS  FLOORPLAN CHECK: PASS
  lane_scan_shift        PASS  scan_shift: PASS 16 chains, longest 498 flops
  lane_output_ratio      PASS  lane_output_ratio: PASS (early derate 0.86 on the lane views, SS TT FF)
  top_final_floorplan    PASS  TOP FLOORPLAN CHECK: PASS
  top_scan_shift         PASS  scan_shift: PASS 76 chains, longest 516 flops
  final_no_256x128       PASS  check_no_256x128: PASS (both levels' final netlists and DEFs, the kit copy)
  ir_drop_split          PASS  ir_split: PASS (top 0.84%, lane 0.46%, together 1.30% of 3.0%)
  final_slvt_share       PASS  slvt_share: PASS 16.79% SLVT of 337502 standard cells (limit 35%)
  bench_figures          PASS  figures: PASS
  top_flat_timing        PASS  flat_timing: PASS (func:SS func:FF shift:SS shift:FF)

  make signoff: levels that fail: mimodet
  make signoff: rows of pending that cover a passing check, to be removed: top_flat_timing
  make signoff: FAIL

Flat timing, both levels' netlists with sign-off's parasitics::

  func  SS setup WNS   5.5 ps, hold WNS 12.8 ps (inside a lane 30.8 ps, through a lane's port 36.6 ps)
  func  FF setup WNS 249.2 ps, hold WNS  3.7 ps (inside a lane  3.7 ps, through a lane's port  5.3 ps)
  shift SS setup WNS 622.9 ps, hold WNS 12.8 ps (inside a lane 30.8 ps, through a lane's port 36.6 ps)
  shift FF setup WNS 820.1 ps, hold WNS  3.7 ps (inside a lane  3.7 ps, through a lane's port  5.3 ps)

Through a lane's port, hold at FF fell from +13.2 ps (``signoff-01``) to +5.3 ps; inside a lane it
is the lane's own +3.7 ps as before.

The top's sign-off with the rows removed
----------------------------------------

Both rows, ``mimodet:slack:setup/func/SS`` and ``top_flat_timing``, were then taken out of
``signoff/pending`` in the same clone (that file and ``runs/signoff.csv`` are the tree's only
changes from b927f06), and the top's whole sign-off ran again on the same files
(``make signoff-levels SIGNOFF_LEVELS=mimodet SIGNOFF_FLAGS=--record``)::

  SIGNOFF PASS mimodet: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 67.5 minutes (DRC 67 of them, run beside the others), alone on the machine for its first
29 minutes and then beside a CI run of commit 3750900 (20 minutes). Slack passed all 39 items with the figures above, and every other check as
in the first run.

With the own checks above and the lane's verdict, ``scripts/signoff_summary.sh`` on these results
and the new ``signoff/pending`` gives::

  mimodet_lane           level     2563 s  SIGNOFF PASS mimodet_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  mimodet                level     4052 s  SIGNOFF PASS mimodet: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  (eleven own checks PASS, as listed above)
  make signoff: PASS

The summary ran on a copy of the run's results folder (``build/checks/signoff``) taken when the
first run ended, with the top's entry and log replaced by the second sign-off's. The folder in the
clone itself no longer holds the first run's own-check entries: a dry run, ``make -n signoff``,
made there while the second sign-off ran, started ``scripts/signoff_run.sh`` and the own checks'
recorders, because make runs recipes that call ``$(MAKE)`` even under ``-n``; their sub-makes only
printed, and each own check was recorded again as passing in 0 s with the printed commands as its
log. No check ran, and no database or sign-off folder changed, but ``make -n signoff`` is no dry
run in this Makefile.

Picture and hand-off
--------------------

``runs/top-routed.png`` is this run's routed top (``make top-routed-image`` in the same clone).
``make handoff`` in the same clone, after the second sign-off, passed in 24.5 minutes and wrote
both levels' views from this run's databases, into ``build/handoff/<level>/``. Its manifests name
commit b927f06 with two changed files (``signoff/pending`` and ``runs/signoff.csv``)::

  handoff_output_ratio: SS smallest ratio 0.8497 over 846 arcs, scan_out[22] rise at 10 fF
  handoff_output_ratio: TT smallest ratio 0.8606 over 846 arcs, scan_out[22] rise at 10 fF
  handoff_output_ratio: FF smallest ratio 0.8699 over 846 arcs, scan_out[22] rise at 10 fF
  handoff_output_ratio: early derate 0.84 (SS TT FF, smallest ratio 0.8497)
  handoff: PASS
