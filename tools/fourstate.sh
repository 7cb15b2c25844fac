#!/usr/bin/env bash
# usage: tools/fourstate.sh WORK_DIR TOP FILE_LIST [PLUSARG ...]
set -u
work=$1
top=$2
list=$3
shift 3
mkdir -p "$work"

# Specify paths and timing checks are off, which lets a netlist run from X with the kit's cell
# models. Sources without a timescale take the benches' 1 ns.
exec poppy sim -f "$list" --top "$top" --threads 4 --build-threads 4 -nospecify --timescale 1ns/1ps \
  --cache "$work/cache" "$@"
