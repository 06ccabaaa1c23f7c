#!/usr/bin/env bash
# Self-test of scripts/handoff_manifest.py: a good report passes, and a
# report that read another GDS, a failed report and a missing run name fail;
# in a scratch repository, a hand-off after the run's commit passes when only
# documents changed and fails when the RTL changed or the commit is unknown.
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
# hand-off at a later commit than the run's (RUN_COMMIT)
root=$(pwd)
repo=$root/$dir/repo
mkdir -p $repo/rtl && cd $repo && git init -q .
gc() { git -c user.name=selftest -c user.email=selftest@localhost commit -q -a -m "$1"; }
echo "module a; endmodule" > rtl/a.sv; echo "doc" > README.md; git add .; gc built
built=$(git rev-parse HEAD)
echo "more doc" >> README.md; gc docs
expect_in_repo() {  # name want_exit want_text commit
  local name=$1 want=$2 text=$3 commit=$4
  ( cd $repo && RUN_COMMIT=$commit python3 $root/scripts/handoff_manifest.py t0 $root/$dir/handoff $root/$dir/$name.txt blk=$root/$dir/reports/good.json ) > $root/$dir/$name.log 2>&1
  local got=$?
  if [ $got -ne $want ] || ! grep -q -- "$text" $root/$dir/$name.log; then
    echo "FAIL selftest $name: exit $got (want $want), log:"; cat $root/$dir/$name.log; status=1
  else
    echo "ok $name: $(grep -m1 -- "$text" $root/$dir/$name.log)"
  fi
}
expect_in_repo later_docs 0 "built by run t0 at commit $built; files changed since then, none of them an input of the build or of sign-off (1): README.md" $built
echo "module a(input x); endmodule" > rtl/a.sv; gc rtl
expect_in_repo later_rtl 1 "the build's inputs changed between ${built:0:12} and the hand-off: rtl/a.sv" $built
expect_in_repo unknown_commit 1 "is not a commit" 0123456789abcdef
cd $root
for bad in bad later_rtl unknown_commit; do
  [ -e $dir/$bad.txt ] && { echo "FAIL selftest: a failing manifest was written ($bad)"; status=1; }
done
[ -e $dir/bad.txt ] && { echo "FAIL selftest: a failing manifest was written"; status=1; }
[ $status -eq 0 ] && echo "HANDOFF-MANIFEST SELFTEST PASS" || echo "HANDOFF-MANIFEST SELFTEST FAIL"
exit $status
