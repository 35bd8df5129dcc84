#!/bin/sh
# Netlist simulation in four states

# Take either FILE_LIST TOP or -f FILE_LIST --top TOP
if [ "$1" = "-f" ]; then
    file_list=$2
    top=$4
else
    file_list=$1
    top=$2
fi
echo "simulate: $top from $file_list"
exec poppy sim -nospecify --threads 1 --seed 1 -f "$file_list" --top "$top"
