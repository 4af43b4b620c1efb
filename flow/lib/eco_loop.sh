#!/bin/bash
# Routed repair round, run again while its detailed route stops on a pin without access point:
# flow/lib/eco_loop.sh OPENROAD_COMMAND... (run_eco.tcl names each such cell in BUILD_DIR/eco_avoid.txt)
set -u
avoid=$BUILD_DIR/eco_avoid.txt
rm -f "$avoid"
for try in 1 2 3 4; do
  "$@" && exit 0
  count=$( [ -f "$avoid" ] && wc -l < "$avoid" || echo 0 )
  if [ "$count" -lt "$try" ]; then
    echo "eco_loop: the round failed on try $try, not on a pin without access point"
    exit 1
  fi
  echo "eco_loop: try $try stopped on a pin without access point; cells kept clear: $(tr '\n' ' ' < "$avoid")"
done
echo "eco_loop: four tries stopped on pins without access point"
exit 1
