#!/bin/sh
# usage: logged.sh LOG COMMAND...; the output goes to the terminal and LOG,
# and the exit status is the command's
log=$1
shift
"$@" > "$log" 2>&1
status=$?
cat "$log"
exit $status
