Run release-2.0-attempt-4: the Gram exponent and the top's ECO fixes, at 963582b and then 2184afa
==================================================================================================

What was run
------------

A clone at commit 963582b, with an empty build folder: ``make kit`` and then ``make signoff
SIGNOFF_FLAGS=--record``, started at 03:32 UTC. The commit holds the Gram exponent t at RE entry,
the top ECO's delay cells timed on their placed wires and the flat check's port budgets counted
from the top's own registers.

The lane's ECO stage stopped at about 04:55 UTC. With the 250 nets that its repair had changed
(112 hold buffers), the detailed router stopped 4 minutes into its first pass on the SE pin of a
scan flop that the ECO had not touched, ``u_engine/gen_mac[1].u_mac/c_s2[5]`` (DRT-1231, no
access point), as the top's ECO route had in ``release-2.0-attempt-1``. Commit 2184afa then made the lane's ECO
route every signal net again from its guides, as the top's does, and ``make signoff
SIGNOFF_FLAGS=--record`` was started again at 04:56 UTC in the same clone at that commit. The
stages before the lane's ECO were taken from the first start by their content stamps, so this was
not a run in one piece from a clean build.

Results
-------

The lane's clock-tree stage read setup +5.0 ps at SS. On the extracted wires of the routed lane
the ECO read setup +4.4 ps at SS and hold -2.7 ps at FF, repaired hold and routed every signal net
again (40 minutes); its own report after the reroute read hold +6.0 ps at FF. The lane's final
report then read setup WNS -2.2 ps (TNS -5.5 ps) at the slow corner and hold WNS +6.1 ps at the
fast corner. At a setup margin of 0 the ECO had repaired no setup, and the reroute took the worst setup by
-6.6 ps.

The machine was shut down at about 05:55 UTC, during the lane's sign-off and the top's detailed
route, and every run on it ended. The build folder, the logs and the sign-off folders were lost
with it, so the lane's sign-off and the top's stages of this run have no result. The figures
above were read from the stage logs while the run went on, and are all that this record holds.

What it decided
---------------

* Commit 5803cf7 gives the lane's ECO a setup margin of 10 ps (``SETUP_SLACK_MARGIN``), which its
  hold repair keeps too, for the wires of the full reroute.
* Release 2.0 was started again from a clean build at that commit (``release-2.0-attempt-5``).
