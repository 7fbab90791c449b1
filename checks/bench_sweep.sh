#!/bin/sh
# bench_sweep.sh BENCH OUT PERIODS SEEDS JOBS TEST...
# every test with seeds 1 to SEEDS at each clk period; a line a run in OUT/runs.txt:
# result, clk period, test, seed, the drawn pclk and the first failure line. Each run starts from
# random initial values (registers, memories and the bench's uninitialised variables), drawn from
# its seed, as sign-off's gate runs start, so that a state that no reset sets shows in the sweep.
set -eu
bench=$1 out=$2 periods=$3 seeds=$4 jobs=$5
shift 5
mkdir -p "$out/logs"
for period in $periods; do
    for test in "$@"; do
        seed=1
        while [ "$seed" -le "$seeds" ]; do
            echo "$period $test $seed"
            seed=$((seed + 1))
        done
    done
done | xargs -P "$jobs" -L 1 sh -c '
    out=$1 bench=$2 period=$3 test=$4 seed=$5
    log="$out/logs/${period}_${test}_${seed}.log"
    status=0
    timeout 300 "$bench" +verilator+rand+reset+2 +verilator+seed+$seed +test=$test +seed=$seed +period_ns=$period > "$log" 2>&1 || status=$?
    result=FAIL
    if [ $status = 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL\|%Error\|%Fatal" "$log"; then result=pass; fi
    clocks=$(grep -m1 "^run " "$log" | sed -n "s/.*pclk period \([0-9.]*\) ns, pclk offset \([0-9.]*\) ns.*/\1 \2/p")
    first=$(grep -m1 -B1 "^BENCH FAIL" "$log" | head -n 1 | cut -c 1-160)
    printf "%s %s %s %s %s %s\n" $result $period $test $seed "${clocks:-none none}" "$first"
' sweep "$out" "$bench" | sort -k2,2n -k3,3 -k4,4n > "$out/runs.txt"
lines=$(wc -l < "$out/runs.txt")
expected=$(( $(echo $periods | wc -w) * $# * seeds ))
passed=$(grep -c '^pass ' "$out/runs.txt" || true)
echo "$passed of $lines runs passed" | tee "$out/summary.txt"
grep -v '^pass ' "$out/runs.txt" | tee -a "$out/summary.txt" || true
[ "$lines" = "$expected" ]
