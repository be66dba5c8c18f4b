#!/bin/sh
# usage: tools/simulate_rtl.sh FILE_LIST TOP [PLUSARG...]
# Runs an RTL testbench in four states, without the macros' timing checks,
# with the given plusargs; the exit
# status is the simulator's, which is 1 on $error or $fatal.
set -e
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" --timescale 1ns/1ps -nospecify --threads "${SIM_THREADS:-2}" "$@"
