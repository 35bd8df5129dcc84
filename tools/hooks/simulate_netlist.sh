#!/bin/sh
# Netlist simulation in four states

file_list=$1
top=$2
echo "simulate: $top from $file_list"
exec poppy sim -nospecify --threads 1 --seed 1 -f "$file_list" --top "$top"
