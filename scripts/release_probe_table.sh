#!/bin/bash
# Table of the after-release probe's runs in DIR (bBANKS_sSEED.log), made by
# make hot-release-probe; fails when a run did not end in BENCH PASS.
set -euo pipefail
dir=$1
status=0
for banks in 8 12; do
  logs=$(ls "$dir"/b${banks}_s*.log 2> /dev/null | sort -V || true)
  [ -n "$logs" ] || { echo "FAIL release probe: no run at $banks banks in $dir"; status=1; continue; }
  passed=$(grep -l '^BENCH PASS' $logs | wc -l)
  total=$(echo "$logs" | wc -l)
  echo "== $banks banks: $passed of $total runs BENCH PASS"
  [ "$passed" -eq "$total" ] || status=1
  printf "%-5s | %6s %6s %5s | %6s %6s %5s | %6s %6s %6s %6s %5s\n" seed \
    rel_n rel_D rel_lat free_n free_D f_lat hold_n late20 first clean h_lat
  for log in $logs; do
    figure() { grep "FIGURE release_probe_$1 " "$log" | awk '{print $3}'; }
    first=$(grep -h 'free links during the hold at ' "$log" | head -1 | sed -E 's/.*hold at ([0-9]+):.*/\1/')
    seed=$(basename "$log" .log); seed=${seed##*_s}
    printf "%-5s | %6s %6s %5s | %6s %6s %5s | %6s %6s %6s %6s %5s\n" "$seed" \
      "$(figure released_records)" "$(figure released_missed_d_max)" "$(figure released_latency_max)" \
      "$(figure free_after_records)" "$(figure free_after_missed_d_max)" "$(figure free_after_latency_max)" \
      "$(figure free_during_records)" "$(figure hold_missed_after_settle)" "${first:--}" \
      "$(figure hold_within_from)" "$(figure hold_latency_max)"
  done
  for class in "released links after the release" "free links after the release" "free links during the hold"; do
    grep -h "release probe: $class: " $logs \
      | sed -E 's/.*: ([0-9]+) records, ([0-9]+) late, ([0-9]+) deferred, ([0-9]+) never acknowledged, latency up to ([0-9]+), last late or deferred at (-?[0-9]+).*/\1 \2 \3 \4 \5 \6/' \
      | awk -v class="$class" 'BEGIN { last = -1 }
          { records += $1; late += $2; deferred += $3; lost += $4; if ($5 > worst) worst = $5; if ($6 > last) last = $6 }
          END { printf "  %-34s %d records, %d late, %d deferred, %d never acknowledged, latency up to %d, last miss at %d\n",
                class, records, late, deferred, lost, worst, last }'
  done
  grep -h 'first 20 cycles' $logs \
    | sed -E 's/.*first 20 cycles: ([0-9]+) records, ([0-9]+) late or deferred; later: ([0-9]+) records, ([0-9]+) late.*/\1 \2 \3 \4/' \
    | awk '{ a += $1; b += $2; c += $3; d += $4 }
        END { printf "  hold, first 20 cycles: %d records, %d late or deferred; later: %d records, %d late or deferred\n", a, b, c, d }'
done
python3 "$(dirname "$0")/release_probe_holds.py" "$dir" || status=1
[ $status -eq 0 ] && echo "PASS release probe: every run ended in BENCH PASS" || echo "FAIL release probe: a run did not pass"
exit $status
