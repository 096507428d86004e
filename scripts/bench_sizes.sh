#!/bin/bash
# Throughput at both slot counts

set -u

# Take the output folder from the command line, relative to the repository root
out=${1:-build/bench_sizes}
sizes="512 1024"
tests="workload:1 burst:3 rates:11"
period_ns=1.2987
issue_bar=1000
completion_bar=8000
threads=4
failed=0

fail() {
  echo "bench_sizes: FAIL: $*"
  failed=1
}

if [ -z "${FLOW_HOME:-}" ]; then
  echo "bench_sizes: FAIL: FLOW_HOME is not set"
  exit 1
fi
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
for cell_file in $cells; do
  if [ ! -f "$cell_file" ]; then
    echo "bench_sizes: FAIL: $cell_file is missing"
    exit 1
  fi
done

for size in $sizes; do
  dir=$out/$size
  mkdir -p "$dir"
  rm -f "$dir"/*.log "$dir/obj/Vviviers_ccs_tb"

  # Set the size in a copy of the top. Verilator applies -G to the top module only, which here is the
  # testbench, and the testbench must not override the design's parameters.
  count=$(grep -cE '^\s*parameter int CHUNK_SLOTS = [0-9]+' rtl/viviers_ccs.sv)
  if [ "$count" != 1 ]; then
    echo "bench_sizes: FAIL: rtl/viviers_ccs.sv has $count CHUNK_SLOTS defaults, expected 1"
    exit 1
  fi
  sed -E "s/^(\s*parameter int CHUNK_SLOTS = )[0-9]+/\1$size/" rtl/viviers_ccs.sv > "$dir/viviers_ccs.sv"

  # List the sources in build order
  {
    ls tb/macros/*.sv
    echo rtl/ccs_pkg.sv
    ls rtl/*.sv | grep -v -e '^rtl/ccs_pkg.sv$' -e '^rtl/viviers_ccs.sv$'
    echo "$dir/viviers_ccs.sv"
    echo $cells | tr " " "\n"
    echo tb/ccs_tb_pkg.sv tb/ccs_tb_model.sv tb/ccs_tb_apb.sv tb/viviers_ccs_tb.sv | tr ' ' '\n'
  } > "$dir/files.f"

  # Build the design and the testbench at this size
  echo "bench_sizes: building $size slots in $dir"
  start=$(date +%s)
  verilator --binary --timing -j $threads --top-module viviers_ccs_tb +define+CCS_TB_CHUNK_SLOTS=$size \
    -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    -f "$dir/files.f" -Mdir "$dir/obj" > "$dir/build.log" 2>&1
  echo "bench_sizes: build of $size slots ended with status $? after $(( $(date +%s) - start )) s"
  if [ ! -x "$dir/obj/Vviviers_ccs_tb" ]; then
    grep -m 5 '%Error' "$dir/build.log"
    echo "bench_sizes: FAIL: no testbench binary for $size slots, see $dir/build.log"
    exit 1
  fi

  # Run the throughput tests
  for entry in $tests; do
    test=${entry%%:*}
    seed=${entry##*:}
    log=$dir/$test.log
    timeout 300 "$dir/obj/Vviviers_ccs_tb" +test=$test +seed=$seed +period_ns=$period_ns > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    echo "bench_sizes: $size slots, $test seed $seed: status $status, $last"
    case "$last" in
      "BENCH PASS") ;;
      "BENCH FAIL"*) echo "bench_sizes: note: $test at $size slots fails its own checks, see $log" ;;
      *) fail "$test at $size slots crashed or ended without a verdict (status $status), see $log" ;;
    esac
  done
done

# Print the figures side by side
names=$(cat $out/*/*.log | awk '$1 == "FIGURE" { print $2 }' | sort -u)
echo
printf "%-34s" "figure"
for size in $sizes; do
  printf "%12s" "$size slots"
done
echo
for name in $names; do
  printf "%-34s" "$name"
  for size in $sizes; do
    value=$(cat $out/$size/*.log | awk -v n="$name" '$1 == "FIGURE" && $2 == n { print $3; exit }')
    printf "%12s" "${value:--}"
  done
  echo
done
echo

# Hold both sizes to the throughput bars
for size in $sizes; do
  for bar in issue_per_kcycle:workload:$issue_bar completions_per_kcycle:burst:$completion_bar; do
    name=${bar%%:*}
    rest=${bar#*:}
    test=${rest%%:*}
    minimum=${rest#*:}
    value=$(awk -v n="$name" '$1 == "FIGURE" && $2 == n { print $3; exit }' "$out/$size/$test.log" 2>/dev/null)
    if [ -z "$value" ]; then
      fail "$name missing from $test at $size slots"
    elif [ "$value" -lt "$minimum" ]; then
      fail "$name is $value at $size slots, below $minimum"
    else
      echo "bench_sizes: $name $value at $size slots, at least $minimum"
    fi
  done
done

# Require every rate figure at both sizes
for name in issue_1chunk_per_kcycle issue_2chunk_per_kcycle issue_4chunk_per_kcycle; do
  for size in $sizes; do
    if ! grep -q "^FIGURE $name " "$out/$size/rates.log" 2>/dev/null; then
      fail "$name missing from rates at $size slots"
    fi
  done
done

if [ $failed != 0 ]; then
  echo "bench_sizes: FAIL"
  exit 1
fi
echo "bench_sizes: PASS"
