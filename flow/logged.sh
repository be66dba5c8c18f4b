#!/bin/sh
# usage: logged.sh LOG COMMAND...
log=$1
shift
"$@" > "$log" 2>&1
status=$?
cat "$log"
exit $status
