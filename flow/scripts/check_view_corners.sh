#!/usr/bin/env bash
set -euo pipefail

# CLOCK TO OUTPUT BY CORNER
# The view sessions' logs come in on stdin. Each corner must report exactly once, and FF must be
# faster than TT, which must be faster than SS.
awk '
  /^views: (SS|TT|FF) clock to output [-0-9.]+ ps$/ { time[$2] = $6; seen[$2]++ }
  END {
    for (corner in seen) if (seen[corner] != 1) { print "views: " corner " reported " seen[corner] " times"; exit 1 }
    if (!("SS" in time) || !("TT" in time) || !("FF" in time)) { print "views: a corner gave no clock to output"; exit 1 }
    printf "views: clock to output SS %s, TT %s, FF %s ps\n", time["SS"], time["TT"], time["FF"]
    if (!(time["FF"] < time["TT"] && time["TT"] < time["SS"])) { print "views: CORNER CHECK FAIL"; exit 1 }
    print "views: CORNER CHECK PASS"
  }'
