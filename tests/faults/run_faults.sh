#!/bin/bash
# ============================================================================
# run_faults.sh : planted faults against the testbench
# ============================================================================
#
# tests/faults/run_faults.sh [NAME ...]      every patch, or the ones named
#   GRADES="1 2"   speed grades to run (default both, grade 1 at five engines)
#   ENGINES=5      engine count of the bench build (default 6)
#   JOBS=4         parallel runs and compile jobs
#
# NAME "none" runs an unpatched copy. Results go to build/faults/results.tsv
# (build/faults_e5/results.tsv at five engines) with one row per fault and
# grade. The exit status is 1 when a patch does
# not apply or its copy does not compile.

set -u
cd "$(dirname "$0")/../.."

engines=${ENGINES:-6}
tag=$([ $engines = 6 ] || echo _e$engines)
grades=${GRADES:-$([ $engines = 6 ] && echo "1 2" || echo 1)}
jobs=${JOBS:-4}
work=build/faults$tag
results=$work/results.tsv

if [ $# -eq 0 ]; then
  set -- $(ls tests/faults/*.patch | xargs -n 1 basename | sed 's/\.patch$//')
fi

tests=$(make -f bench.mk -pn bench-always 2>/dev/null | sed -n 's/^BENCH_TESTS := //p')
if [ -z "$tests" ]; then
  echo "run_faults: no BENCH_TESTS in bench.mk" >&2
  exit 2
fi

status=0
mkdir -p $work
[ -f $results ] || printf 'fault\tgrade\tfailing\tfirst_run\tsource\tmessage\trtl_assertions\n' > $results

# First message of a failing run and where it comes from
first_message() {
  grep -m 1 -E ' ERROR |%Error|Assertion failed|BENCH FAIL' "$1" \
    | sed -E 's/^[0-9.]+ ns  core cycle [0-9]+  //; s/^\[[0-9]+\] //' | cut -c 1-240
}

# Verilator names a failed assertion by the file's base name only
source_of() {
  local file
  file=$(echo "$1" | sed -n -E 's/^%Error: ([A-Za-z_0-9]+\.sv):[0-9]+: .*/\1/p')
  if [ -z "$1" ]; then
    echo none
  elif [ -n "$file" ] && [ -f rtl/$file ]; then
    echo rtl
  elif [ -n "$file" ] && [ -f tb/$file ]; then
    echo tb
  elif [[ "$1" == ERROR\ * || "$1" == BENCH\ FAIL* ]]; then
    echo tb
  else
    echo other
  fi
}

# Assertions of the RTL that failed in a log
rtl_assertions() {
  grep -o -E '[A-Za-z_0-9]+\.sv:[0-9]+: Assertion failed in [][A-Za-z_0-9.]+' "$1" \
    | while read -r where rest; do
        [ -f rtl/${where%%:*} ] && echo "${rest##*.}"
      done
}

for name in "$@"; do
  copy=$work/$name
  rm -rf $copy
  mkdir -p $copy/build

  # Tracked files as they stand, and the kit cell models already built
  git ls-files -z | grep -zv '^build$' | rsync -a --from0 --files-from=- . $copy/
  [ -d build/kit ] && cp -r build/kit $copy/build/

  if [ "$name" != none ]; then
    if ! patch -p1 -s -d $copy < tests/faults/$name.patch > $copy/patch.log 2>&1; then
      for grade in $grades; do
        printf '%s\t%s\t-\t-\tnone\tpatch does not apply\t-\n' $name $grade >> $results
      done
      echo "$name: patch does not apply"
      status=1
      continue
    fi
  fi

  for grade in $grades; do
    suffix=$([ $grade = 2 ] && echo _sg2)
    logs=$copy/build/bench/verilator$tag$suffix
    make -C $copy bench -j$jobs VERILATOR_JOBS=$jobs BENCH_GRADE=$grade BENCH_ENGINES=$engines \
      > $copy/bench$suffix.log 2>&1

    if [ ! -x $copy/build/bench/verilator$tag/Vjicin_ec_tb ]; then
      printf '%s\t%s\t-\t-\tnone\tdoes not compile\t-\n' $name $grade >> $results
      echo "$name grade $grade: does not compile"
      status=1
      continue
    fi

    failing=""
    first_run="-"
    message=""
    asserts=""
    for test in $tests; do
      log=$logs/$test.log
      last=$(grep -v '^- ' $log 2>/dev/null | tail -n 1)
      if [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' $log; then
        failing="$failing${failing:+,}$test"
        if [ "$first_run" = - ]; then
          first_run=$test
          message=$(first_message $log)
          [ -n "$message" ] || message="last line: $last"
        fi
      fi
      for where in $(rtl_assertions $log | sort -u); do
        case ",$asserts," in *",$where,"*) ;; *) asserts="$asserts${asserts:+,}$where" ;; esac
      done
    done

    source=$(source_of "$message")
    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $name $grade "${failing:-none}" $first_run $source \
      "${message:--}" "${asserts:--}" >> $results
    printf '%-24s grade %s  failing: %-40s first: %s (%s) %s\n' $name $grade "${failing:-none}" \
      "$first_run" "$source" "${message:0:120}"
    [ -z "$asserts" ] || echo "    RTL assertions: $asserts"
  done

  # Keep the logs, drop the model and the sources
  find $copy/build/bench/verilator$tag -maxdepth 1 -type f ! -name '*.log' ! -name '*.ms' -delete 2>/dev/null
  find $copy -mindepth 1 -maxdepth 1 ! -name build ! -name '*.log' -exec rm -rf {} +
done

exit $status
