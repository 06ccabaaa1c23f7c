#!/usr/bin/env bash
# Self-test of scripts/handoff_manifest.py: a good report passes, and a
# report that read another GDS, a failed report and a missing run name fail.
set -u
dir=build/handoff_manifest_selftest
rm -rf $dir; mkdir -p $dir/handoff/blk $dir/reports
printf 'not a real layout\n' > $dir/handoff/blk/blk.gds
good=$(sha256sum $dir/handoff/blk/blk.gds | cut -d' ' -f1)
report() {  # verdict gds_sha file
  printf '{"version": "x", "verdict": "%s", "release": false, "inputs": {"build/blk/final.gds": "%s"}}\n' "$1" "$2" > "$3"
}
report PASS "$good" $dir/reports/good.json
report PASS "0000$good" $dir/reports/other_gds.json
report FAIL "$good" $dir/reports/failed.json
status=0
expect() {  # name want_exit want_text args...
  local name=$1 want=$2 text=$3; shift 3
  python3 scripts/handoff_manifest.py "$@" > $dir/$name.log 2>&1
  local got=$?
  if [ $got -ne $want ] || ! grep -q -- "$text" $dir/$name.log; then
    echo "FAIL selftest $name: exit $got (want $want), log:"; cat $dir/$name.log; status=1
  else
    echo "ok $name: $(grep -m1 -- "$text" $dir/$name.log)"
  fi
}
expect good 0 "run: t0" t0 $dir/handoff $dir/good.txt blk=$dir/reports/good.json
expect other_gds 1 "is not the GDS that sign-off read" t0 $dir/handoff $dir/bad.txt blk=$dir/reports/other_gds.json
expect failed 1 "gives SIGNOFF FAIL" t0 $dir/handoff $dir/bad.txt blk=$dir/reports/failed.json
expect no_run 1 "no run named" "" $dir/handoff $dir/bad.txt blk=$dir/reports/good.json
[ -e $dir/bad.txt ] && { echo "FAIL selftest: a failing manifest was written"; status=1; }
[ $status -eq 0 ] && echo "HANDOFF-MANIFEST SELFTEST PASS" || echo "HANDOFF-MANIFEST SELFTEST FAIL"
exit $status
