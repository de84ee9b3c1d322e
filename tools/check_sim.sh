#!/bin/sh
# tools/check_sim.sh FILE_LIST TOP LOG [ARGUMENT_FILE]
# One bench of the project's own checks, in four states from X at start.
# Cell models run without their specify blocks, whose delays are all zero.
# SIM_THREADS caps the simulator's threads (4 by default).
list=$1
top=$2
log=$3
arguments=${4:+-f $4}
threads=${SIM_THREADS:-4}
${SIM:-poppy} sim -f "$list" $arguments --top "$top" -nospecify --seed 1 \
  --threads "$threads" --build-threads "$threads" > "$log" 2>&1
