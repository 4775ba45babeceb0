#!/bin/sh
# usage: tools/timed_sim.sh --sources F --root TOP --delays SCOPE=SDF [--corner min|typ|max] [--random-start SEED]
#          [--saif FILE --saif-scope SCOPE --saif-from-ps PS] [--check-report FILE] [+PLUSARG ...]
set -u

corner=max
saif=""
checks=""
report=""
start=""
while [ $# -gt 0 ]; do
  case $1 in
    --sources) sources=$2; shift 2 ;;
    --root) root=$2; shift 2 ;;
    --delays) delays=$2; shift 2 ;;
    --corner) corner=$2; shift 2 ;;
    --saif) saif="$saif --activity $2"; shift 2 ;;
    --saif-scope) saif="$saif --activity-scope $2"; shift 2 ;;
    --saif-from-ps) saif="$saif --activity-from $2"; shift 2 ;;
    --check-report) report=$2; checks="-tchk_report $2"; shift 2 ;;
    --random-start) start="-initreg random:$2"; shift 2 ;;
    *) break ;;
  esac
done

# Notifiers are held at rest, so that a setup violation at a synchronizer's first stage,
# which the asynchronous clocks make real, does not turn its output to x.
# The timing checks still run and are reported.
poppy sim -f "$sources" --top "$root" --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps \
  -sdf "$corner:$delays" -sdf_mtm "$corner" +no_notifier $start $checks $saif "$@"
status=$?

# the report's columns under the names that the power check reads
if [ -n "$report" ] && [ -f "$report" ]; then
  sed -i '1s/^t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by$/time_ps\tinstance\tcell\tcheck\treference_ps\tevent_ps\tlimit_ps\tshort_ps/' "$report"
fi
exit $status
