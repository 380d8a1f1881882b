Top early sign-off 01: CI time and the crossing entries
=======================================================

Runs
----

* ``make -f flow/top/top.mk top-ci NUM_CORES=4`` in an empty build folder: kit copy, synthesis and
  ``signoff run signoff/mimodet.toml -j 4 --early build/mimodet/out/synth.v``, as CI runs them, with
  no lane view.
* The same early run on the placed top of ``top-place-01``, with the lane's views named by
  ``-D lane_views=...``.
* ``signoff run ... --only crossings`` on a copy of the configuration whose ``[files]`` name the
  placed top and its synthesised netlist.

Early sign-off
--------------

Without views the lane is a black box with its RTL's ports, and the run passes::

  PASS  constrained  12 of 12 items passed, 102 s
        note: there is no Liberty yet for mimodet_lane (...), so its paths, unconstrained
        endpoints and unclocked registers were not judged
  PASS  exceptions   3 of 3 items passed, 102 s
  PASS  sdc          23 of 23 items passed, 102 s
  SIGNOFF PARTIAL mimodet (not signed off): 4 passed; not applicable: placement; ...

With the lane's views and the placed database, the lane's pins are timed and the taps judged::

  PASS  placement    2 of 2 items passed, 15 s
  PASS  exceptions   3 of 3 items passed, 96 s
  PASS  constrained  19 of 19 items passed, 96 s
        note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_ingress_n
  PASS  sdc          23 of 23 items passed, 97 s

============================================  ==========
run                                           wall time
============================================  ==========
kit copy, synthesis and early run (CI path)   3 min 23 s
of which synthesis                            87 s
early run on the placed top with lane views   1 min 38 s
============================================  ==========

The CI part of the top therefore takes under four minutes on four threads, well inside CI's 20.

Crossings
---------

The first crossings run failed on the shift-mode entry for the resets::

  fail other/rst_core_n: rst_core_n, rst_ingress_n: matches no crossing that an earlier entry has
  not taken ...
  note: mode shift only shifts scan chains, and was not searched

Shift mode is not searched for crossings, so the entry matched nothing; it was removed. The Gray
pointers (4 bits each way), the 1,040 FIFO storage bits and the resets then matched their entries.
One failure is left::

  fail unlisted/func: 192 crossings with no [[crossing]] entry: u_lane0.llr_data[63]
  (asynchronous) to u_lane_return0.entry[0][63] (clk_core), ...

The lane view of this trial has no timing arc on 24 of its 64 ``llr_data`` bits, because the lane's
RTL was incomplete when it was placed, so those outputs carry no clock. They are synchronous to
clk_core in the design, and no entry was added for them; the check must pass on a complete lane's
views.
