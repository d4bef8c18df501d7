#!/bin/bash
netlist=$1
copy=$2
instance=clock_trunk__2

# The second trunk repeater drives about 130 um of trunk wire. A BUFx2 in its place
# leaves the next repeater's input far above the clock transition limit. The trunk
# buffer may be of any Vt.
pattern="^\( *\)BUFx16f_ASAP7_75t_\(L\|R\|SL\) $instance "
count=$(grep -c "$pattern" "$netlist")
if [ "$count" -ne 1 ]; then
  echo "found $count BUFx16f_ASAP7_75t_* instances named $instance in $netlist, expected 1"
  exit 1
fi
master=$(grep "$pattern" "$netlist" | awk '{print $1}')
sed "s/$pattern/\1BUFx2_ASAP7_75t_L $instance /" "$netlist" > "$copy" || exit 1
echo "$instance swapped from $master to BUFx2_ASAP7_75t_L in a copy of $netlist"
