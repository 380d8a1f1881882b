eco-clocks-01
=============

Both levels of ``release-2.0-attempt-5`` failed sign-off's ``clocks`` check, and this run tried the
ECO clock steps of commits afae71c and ec0c496 on copies of that run's routed databases. No level
was routed to the end or signed off.

Cause
-----

* Top. The 186.9 ps of slew at TT on ``u_reset.u_ingress_to_core_sync.stage1`` came from the clock
  tree stage, not from the ECO. The register hung on ``clknet_5_20__leaf_clk_core_regs``, a BUFx8
  driving 22 BUFx8 leaf buffers (51.2 fF), 63.5 ps of wire beyond it, with 199.6 ps of slew at SS on
  the extracted wires. It was already there in ``4_1_pre_repair.odb``.
* Lane. ``u_engine/gen_kind[1].gen_register[1].gen_written.position[0]`` sat behind one of the clock
  tree stage's buffers for far sinks, 63.7 ps after the mean of the lane's port registers at SS, and
  the lane's ECO had no port-register step.

Fix
---

The ECO's clock procedures moved to ``flow/scripts`` and both levels source them. Every register
clock pin over 60 ps of slew at SS gets a BUFx2 of its own. The lane's ECO balances its port
registers within 40 ps of the mean at SS, and moves a late register up the tree. A slew cell's
input is timed without its wire on the routed top, so the balancing adds that lag back (57.4 ps at
stage1).

Results
-------

Each clock step ran in an OpenROAD session on the extracted SPEF of ``release-2.0-attempt-5``. The
new cells' wires are placement estimates, or they are not timed until the final extraction.

==========================================  ====================  ============================
figure                                      release-2.0-attempt-5  ECO session
==========================================  ====================  ============================
top, slew at stage1's clock pin, SS         199.6 ps              12.8 ps
top, worst register clock-pin slew, SS      199.6 ps              55.6 ps
top, clk_core port registers from the mean  \-                    -21.2 to +35.5 ps (SS)
lane, position[0] from the mean, SS         +63.7 ps              +5.9 ps
lane, port registers from the mean, SS      \-                    -39.6 to +32.3 ps
lane, worst register clock-pin slew, SS     \-                    29.5 ps
==========================================  ====================  ============================

The lane's ECO stage was also run with the clock step of afae71c at 6 threads. Before the route it
read setup +20.1 ps at SS and hold +6.0 ps at FF on estimates, after 13 slew buffers, 1 resize and
109 hold buffers. Its detailed route's passes 0, 1 and 2 left 20,742, 2,804 and 1,982 violations.
The stage was stopped in pass 3 after 2 h 30 min, so that ``make ci`` could have the machine's memory
(the route held 25 GB).

Not checked
-----------

* Sign-off ``clocks`` at either level. The rows ``mimodet:clocks`` and ``mimodet_lane:clocks`` stay
  in ``signoff/pending``.
* The wire from a moved register's new net to its first cell, for which the lane's bound allows
  8 ps.
* The four queue slot registers that got slew cells at 65 to 73 ps at SS. They passed at TT
  (50.9 ps), and each cell makes its register about 30 ps later at SS.
