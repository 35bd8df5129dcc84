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

# Annotate the output ports' wires too, which the simulator otherwise leaves out. Timing checks
# annotated this way only report, so a violation leaves the flop's value as the delays gave it.
echo "simulate: $top from $file_list, $SDF_DELAYS delays of $SDF_FILE on $SDF_SCOPE"
exec poppy sim --threads 1 --build-threads 1 --seed 1 -sdf_mtm "$SDF_DELAYS" -sdf "$SDF_SCOPE=$SDF_FILE" \
    -sdf_port_wires -tchk_report "$TIMING_REPORT" -f "$file_list" --top "$top"
