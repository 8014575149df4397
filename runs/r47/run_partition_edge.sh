#!/bin/sh
# Port-register latency of r43's partitions alone at several clock edges, SS and FF, for r47; DRIVEN=1 for the driving-cell trial
here=$(dirname $(readlink -f $0))
. $here/libraries.sh
work=${WORK:-/var/cache/taimen/views47}
mkdir -p $work/logs
export PROJECT_DIR=${PROJECT_DIR:-/work/main} OUT=$work/logs
flow=${R43_BUILD:-/var/cache/taimen/clean}/flow

run() {
  design=$1 corner=$2 log=$3 DRIVERS=$4
  if [ $corner = slow ]; then LIBERTY="$CELLS_SLOW $MACRO_LIBS"; else LIBERTY="$CELLS_FAST $MACRO_LIBS"; fi
  export LIBERTY DESIGN=$design CORNER=$corner DRIVERS
  export NETLIST=$flow/$design/results/asap7/$design/base/6_final.v SPEF=$flow/$design/results/asap7/$design/base/6_final.spef
  sta -no_init -no_splash -threads 1 -exit $here/partition_edge.tcl > $work/logs/${log}_${design}_$corner.log 2>&1
}

# Last chain buffers of r43's copies after the second round, with their input
# edges in flat timing (slices 0 to 3, then the limiter)
if [ "${DRIVEN:-0}" = 1 ]; then
  export EDGES=30
  run stripe_slice slow driven "BUFx4_ASAP7_75t_L:11.16 BUFx4_ASAP7_75t_SL:10.69 BUFx4_ASAP7_75t_R:11.30 BUFx4_ASAP7_75t_R:13.32" &
  run stripe_slice fast driven "BUFx4_ASAP7_75t_L:6.02 BUFx4_ASAP7_75t_SL:5.29 BUFx4_ASAP7_75t_R:6.08 BUFx4_ASAP7_75t_R:6.54" &
  run limiter slow driven "BUFx4_ASAP7_75t_L:11.14" &
  run limiter fast driven "BUFx4_ASAP7_75t_L:6.01" &
else
  export EDGES="15 30 40 50 60 70"
  for design in stripe_slice limiter; do
    for corner in slow fast; do
      run $design $corner partition_edge "" &
    done
  done
fi
wait
