# Reads ARRIVAL lines (port, edge, load in fF, arrival in ps) and prints one line where an arc timed
# at more than one load does not arrive later at the largest load than at the smallest.
$1 == "ARRIVAL" {
  key = $2 " " $3
  if (!(key in low) || $4 + 0 < low[key]) { low[key] = $4 + 0; at_low[key] = $5 + 0 }
  if (!(key in high) || $4 + 0 > high[key]) { high[key] = $4 + 0; at_high[key] = $5 + 0 }
}
END {
  for (key in low) if (high[key] > low[key] && at_high[key] <= at_low[key]) { count++; first = key }
  if (count) printf "%d arcs do not rise with the load (%s among them)\n", count, first
}
