#!/bin/bash
# usage: formal_proof.sh NAME SBY_FILE TASK pass|fail
# Runs one sby task of formal/ into build/formal/NAME. With "pass" it succeeds
# only on PASS; with "fail" only when an output comparison of the miter fails.
set -u
name=$1
sby_file=$2
task=$3
expect=$4
work=build/formal/$name
log=build/formal/$name.log
mkdir -p build/formal

start=$(date +%s)
(cd formal && sby -f -d ../$work $sby_file $task) > $log 2>&1
seconds=$(( $(date +%s) - start ))
status=$(cut -d' ' -f1 $work/status 2>/dev/null || echo MISSING)

grep -E 'engine_0: (starting process|Proved|Property proved)|summary: (engine_0|Elapsed|  failed assertion)|DONE' $log | sed 's/^SBY *[0-9:]* //'
echo "$name: $status in $seconds s"

case $expect in
  pass)
    [ "$status" = PASS ] ;;
  fail)
    [ "$status" = FAIL ] && grep -q 'failed assertion .*create_miter_equiv' $log ;;
  *)
    echo "formal_proof.sh: expect pass or fail"; exit 2 ;;
esac
