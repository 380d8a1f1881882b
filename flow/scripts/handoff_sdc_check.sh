#!/usr/bin/env bash
# Usage: handoff_sdc_check.sh SDC...
set -euo pipefail

status=0
for sdc in "$@"; do
  if [ ! -s "$sdc" ]; then
    echo "handoff: FAIL, missing or empty $sdc"
    status=1
    continue
  fi

  # Every command must be an SDC command. Names in braces may hold brackets and dollar signs (bus
  # bits, register names), so braced words are dropped before substitutions are looked for.
  found=$(perl -ne '
    $line = $.;
    $_ .= <> while /\\\n$/ && !eof;
    next if /^\s*(#|$)/;
    print "line $line: source\n" if /(^|[\s;\[{])source(\s|$)/;
    print "line $line: environment variable\n" if /::env|\benv\(/;
    ($command) = /^\s*(\S+)/;
    print "line $line: command $command\n"
      unless $command =~ /^(current_design|create_clock|create_generated_clock|group_path|set_[a-z_]+)$/;
    s/\{[^{}]*\}//g;
    print "line $line: variable\n" if /\$/;
    while (/\[\s*([^\s\]]*)/g) {
      print "line $line: [$1\n" unless $1 =~ /^get_(ports|pins|cells|nets|clocks|lib_cells|lib_pins)$/;
    }
  ' "$sdc")
  clocks=$(grep -c '^create_clock ' "$sdc" || true)
  if [ -n "$found" ]; then
    echo "$found" | head -10 | sed "s|^|handoff: $sdc |"
    echo "handoff: FAIL, $sdc is not plain SDC"
    status=1
  elif [ "$clocks" -eq 0 ]; then
    echo "handoff: FAIL, $sdc creates no clock"
    status=1
  else
    echo "handoff: $sdc is plain SDC with $clocks clocks"
  fi
done
exit $status
