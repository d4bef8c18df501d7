#!/bin/bash
netlist=$1
copy=$2
instance=clock_trunk__2

# The second trunk repeater drives about 130 um of trunk wire. A BUFx2 in its place
# leaves the next repeater's input far above the clock transition limit.
count=$(grep -c "^ *BUFx16f_ASAP7_75t_L $instance " "$netlist")
if [ "$count" -ne 1 ]; then
  echo "found $count BUFx16f_ASAP7_75t_L instances named $instance in $netlist, expected 1"
  exit 1
fi
sed "s/^\( *\)BUFx16f_ASAP7_75t_L $instance /\1BUFx2_ASAP7_75t_L $instance /" "$netlist" > "$copy" || exit 1
echo "$instance swapped from BUFx16f_ASAP7_75t_L to BUFx2_ASAP7_75t_L in a copy of $netlist"
