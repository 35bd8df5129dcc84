#!/bin/sh
# Netlist simulation with SDF delays and timing checks

# Take either FILE_LIST TOP or -f FILE_LIST --top TOP
if [ "$1" = "-f" ]; then
    file_list=$2
    top=$4
else
    file_list=$1
    top=$2
fi

# The caller names the SDF, the instance it times, the delay of each triple and the violation table
for name in SDF_FILE SDF_SCOPE SDF_DELAYS TIMING_REPORT; do
    eval "value=\${$name:-}"
    if [ -z "$value" ]; then
        echo "simulate: $name is not set" >&2
        exit 2
    fi
done
case $SDF_DELAYS in
    min|typ|max) ;;
    *) echo "simulate: SDF_DELAYS must be min, typ or max, not $SDF_DELAYS" >&2; exit 2 ;;
esac
log=$TIMING_REPORT.sim.log
status_file=$TIMING_REPORT.status
rm -f "$log" "$status_file" "$TIMING_REPORT" "$TIMING_REPORT.raw"

# Annotate the output ports' wires too, which the simulator otherwise leaves out. Timing checks
# annotated this way only report, so a violation leaves the flop's value as the delays gave it.
echo "simulate: $top from $file_list, $SDF_DELAYS delays of $SDF_FILE on $SDF_SCOPE"
{
    poppy sim --threads 1 --build-threads 1 --seed 1 -sdf_mtm "$SDF_DELAYS" -sdf "$SDF_SCOPE=$SDF_FILE" \
        -sdf_port_wires -tchk_report "$TIMING_REPORT.raw" -f "$file_list" --top "$top"
    echo $? > "$status_file"
} 2>&1 | tee "$log"

# Restate the annotation and the violations for the caller
python3 "$(dirname "$0")/timed_report.py" --log "$log" --table "$TIMING_REPORT.raw" --out "$TIMING_REPORT"
report_status=$?
status=$(cat "$status_file" 2>/dev/null || echo 2)
[ "$status" -eq 0 ] && [ $report_status -ne 0 ] && status=$report_status
exit "$status"
