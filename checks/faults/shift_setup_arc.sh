#!/bin/bash
liberty=$1
copy=$2
pin='upd_valid[0]'
shift_ps=20

# The rising setup arc of one lane input is made 20 ps later in the copy, as a rewrite
# that read the wrong path would leave it.
awk -v pin="$pin" -v shift_ps=$shift_ps -v copy="$copy" '
  /^ *pin\(/ { inside = index($0, "pin(\"" pin "\")") > 0; setup = 0; rise = 0 }
  inside && /timing_type : setup_rising;/ { setup = 1 }
  setup && /rise_constraint\(scalar\)/ { rise = 1 }
  rise && match($0, /values\("[^"]*"\)/) {
    old = substr($0, RSTART + 8, RLENGTH - 10)
    new = sprintf("%.5f", old + shift_ps)
    sub(/values\("[^"]*"\)/, "values(\"" new "\")")
    edited++
    rise = 0
    setup = 0
  }
  { print > copy }
  END {
    if (edited != 1) {
      print "found " edited + 0 " setup rise arcs of " pin " in " FILENAME ", expected 1"
      exit 1
    }
    print pin " setup rise arc moved from " old " to " new " ps in a copy of " FILENAME
  }
' "$liberty"
