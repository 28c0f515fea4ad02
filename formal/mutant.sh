#!/bin/sh
source=$1
fix=$2
directory=$3
rumur=$4
cc=$5
limit=$6
name=$directory/$(basename $source .m)_$fix

sed "s/^  $fix: true;/  $fix: false;/" $source > $name.m
if ! grep -q "^  $fix: false;" $name.m; then
  echo "$fix: no such constant in $source"
  exit 1
fi
$rumur --output $name.c $name.m > /dev/null || exit 1
$cc -o $name $name.c -lpthread || exit 1

timeout $limit $name > $name.log 2>&1
status=$?

# a mutant that passes means the check that should catch it is missing
if [ $status -eq 0 ]; then
  echo "$fix: no counterexample"
  exit 1
fi
if [ $status -eq 124 ]; then
  echo "$fix: no result within $limit s"
  exit 1
fi
message=$(grep -A2 "error trace for" $name.log | sed -n 3p | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: /assertion: /')
if [ -z "$message" ]; then
  echo "$fix: verifier failed without a trace"
  tail -n 20 $name.log
  exit 1
fi
echo "$fix: $message, $(grep -o '[0-9]* states' $name.log | tail -n 1)"
