Top placement 02: the top with the views of the lane of this landing
====================================================================

Run
---

``make lane-views top-place top-timing top-image NUM_CORES=6`` after run record "Lane placement
03", in the same build folder. The lane's abstract and its SS, TT and FF views were written from
``build/mimodet_lane/out/placed.odb``, one openroad session a corner.

Figures
-------

The die follows from the lane's abstract::

  outline: lane 163.296 x 163.008 um, die 687.744 x 259.200 um
  macros: u_lane0 at 6.912 77.76 ... u_lane3 at 517.536 77.76

The lanes stand on y = 77.76 um, a multiple of 0.192 um, with plain channels of 6.912 um. The top's
own chains came to 8 of 513 flops on clk_core and 4 on clk_ingress.

From ``placed_timing_SS.txt`` (placement parasitics, lanes by their placed views, ideal clocks)::

  wns max -44.78
  tns max -44.78
  worst slack min 11.21

  s_axis_re_tready (output)             345.00  389.78  -44.78 (VIOLATED)
  u_lane_return3.entry[0][38]$_DFFE_PP_/D  1098.21 1087.15   11.06 (MET)    (clk_core)
  u_ingress.ready$_SDFF_PN0_/D             1946.80 1512.83  433.97 (MET)    (clk_ingress)

==============================  ======================  ======================
item                            run 01 (trial views)    run 02
==============================  ======================  ======================
die                             530.50 x 224.64 um      687.74 x 259.20 um
setup WNS at SS                 -33.9 ps                -44.8 ps
worst clk_core path             +63.9 ps                +11.1 ps
worst clk_ingress path          +741 ps                 +434.0 ps
==============================  ======================  ======================

Worst path
----------

The only failing endpoint is the same as in run 01: ``rst_core_n`` on the south edge to
``s_axis_re_tready`` on the north edge, through the reset synchroniser's asynchronous assertion
gate. The ready must fall at reset assertion without a clock edge (the specification's resets), so
the path is combinational by design, and it crosses the die, now 259 um tall. It is within the
issue's placement target of about -58 ps. The fix is a buffer chain sized for the crossing once
placement-stage repair runs on it, or the reset pin on the north edge beside the ready.

Slew
----

36 pins exceed the 320 ps slew limit, the worst the two reset synchroniser flops of
``u_reset.u_ingress_to_core_sync`` (504 ps) and the FIFO read side's select buffers. Placement runs
no electrical repair on them; the clock-tree stage's repair must.

Time
----

=======================  =======
stage                    seconds
=======================  =======
lane views, 3 corners    109
synthesis                68
floorplan to grid        171
placement                1197
timing                   40
=======================  =======

Not run here: the clock tree, routing and anything after.
