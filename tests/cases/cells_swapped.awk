/^  [A-Za-z0-9_]+_ASAP7_75t_(L|R|SL) / && found < 2 { at[++found] = NR }
{ line[NR] = $0 }

END {
  if (found < 2) {
    print "cells_swapped: fewer than two cell instances" > "/dev/stderr"
    exit 1
  }
  held = line[at[1]]
  line[at[1]] = line[at[2]]
  line[at[2]] = held
  for (number = 1; number <= NR; number++) print line[number]
}
