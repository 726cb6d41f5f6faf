#!/bin/bash
# ECO STAGE DRIVER
# Runs eco.tcl pass by pass on a copy of the routed database: for each repair pass in ECO_PASSES, the
# parasitics of the present wiring (extract), the repair (hold-MODE or setup-MODE) and a route of the
# nets it changed (route). A route session that stops at a pin without access point (DRT-1231) is run
# again with that pin's net unrouted too, up to ECO_ROUTE_TRIES times. The last route is the flow
# variant's 5_route.odb.
#   ECO_ORFS     the stock flow's make command for the flow variant eco, without a target
#   ECO_SCRIPT   eco.tcl
#   ECO_RESULTS  the variant's results folder, holding 5_eco_0.odb
#   ECO_LOGS     the variant's log folder
#   ECO_PASSES   the repair passes in order
#   ECO_ROUTE_AFTER  the passes after which the changed nets are routed (default: every pass); the last
#                pass is always routed. A pass without a route hands its database on as it is, and the
#                next pass's parasitics then hold no wiring for the nets that it unrouted.
set -euo pipefail
: "${ECO_ORFS:?}" "${ECO_RESULTS:?}" "${ECO_LOGS:?}" "${ECO_PASSES:?}"
tries=${ECO_ROUTE_TRIES:-4}

run() { # stem, then VAR=value settings
  local stem=$1; shift
  (export "$@"; eval "$ECO_ORFS run RUN_SCRIPT=$ECO_SCRIPT RUN_LOG_NAME_STEM=$stem")
}

route() { # input, output, stem
  local pins=$ECO_RESULTS/$3_unroute_pins.txt
  rm -f "$pins"
  for try in $(seq 1 "$tries"); do
    if run "$3_$try" ECO_PASS=route ECO_INPUT="$1" ECO_OUTPUT="$2" ECO_UNROUTE_PINS="$pins"; then
      return 0
    fi
    local found
    found=$(grep -o 'Pin .* does not have access point' "$ECO_LOGS/$3_$try.log" | sed 's/^Pin //; s/ does not have access point$//' || true)
    if [ -z "$found" ]; then
      echo "ECO: route $3 stopped without DRT-1231 (log $ECO_LOGS/$3_$try.log)" >&2
      return 1
    fi
    echo "$found" >> "$pins"
    echo "ECO: route $3 try $try stopped at pins without access: $found"
  done
  echo "ECO: route $3 still stopped after $tries tries" >&2
  return 1
}

route_after=" ${ECO_ROUTE_AFTER:-$ECO_PASSES} "
for pass in $route_after; do
  case " $ECO_PASSES " in
    *" $pass "*) ;;
    *) echo "ECO: ECO_ROUTE_AFTER names $pass, which is not in ECO_PASSES" >&2; exit 1 ;;
  esac
done
index=0
for pass in $ECO_PASSES; do
  in=$ECO_RESULTS/5_eco_$index.odb
  spef=$ECO_RESULTS/5_eco_$index.spef
  repaired=$ECO_RESULTS/5_eco_${index}_$pass.odb
  out=$ECO_RESULTS/5_eco_$((index + 1)).odb
  run "5_eco_${index}_extract" ECO_PASS=extract ECO_INPUT="$in" ECO_SPEF="$spef"
  run "5_eco_${index}_$pass" ECO_PASS="$pass" ECO_INPUT="$in" ECO_SPEF="$spef" ECO_OUTPUT="$repaired"
  if [ "$index" -eq "$(( $(echo "$ECO_PASSES" | wc -w) - 1 ))" ] || [[ "$route_after" == *" $pass "* ]]; then
    route "$repaired" "$out" "5_eco_${index}_route"
  else
    echo "ECO: no route after $pass; its unrouted nets go on to the next pass"
    cp "$repaired" "$out"
  fi
  index=$((index + 1))
done
cp "$ECO_RESULTS/5_eco_$index.odb" "$ECO_RESULTS/5_route.odb"
