#!/bin/sh
# usage: tools/simulate.sh FILE_LIST TOP
# Runs a gate-level testbench in four states; the exit status is the
# simulator's, which is 1 on $error or $fatal.
set -e
list=$1
top=$2
exec poppy sim -f "$list" --top "$top" --timescale 1ns/1ps -nospecify --threads "${SIM_THREADS:-4}"
