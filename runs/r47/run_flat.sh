#!/bin/sh
# Flat sessions of r43's top after its second ECO round (STATE=round) or as signed off (STATE=final), SS and FF, for r47
here=$(dirname $(readlink -f $0))
. $here/libraries.sh
work=${WORK:-/var/cache/taimen/views47}
state=${STATE:-round}
flow=${R43_BUILD:-/var/cache/taimen/clean}/flow
top=$flow/taimen/results/asap7/taimen/base

# The parasitics that the threshold-voltage round and make check-levels
# prepared from the same databases, with the partitions' port nets stitched
if [ $state = round ]; then
  prepared=$flow/taimen/levels_swaps
  export LEVELS_TOP_NETLIST=$top/5_levels.v
else
  prepared=${R43_BUILD:-/var/cache/taimen/clean}/levels/flat
  export LEVELS_TOP_NETLIST=$top/6_final.v
fi
slice=$flow/stripe_slice/results/asap7/stripe_slice/base/6_final.v
limiter=$flow/limiter/results/asap7/limiter/base/6_final.v
export LEVELS_TOP_SPEF=$prepared/top_stitched.spef
export LEVELS_NETLISTS="u_slice0 $slice u_slice1 $slice u_slice2 $slice u_slice3 $slice u_limiter $limiter"
inside=$prepared/stripe_slice_inside.spef
export LEVELS_SPEFS="u_slice0 $inside u_slice1 $inside u_slice2 $inside u_slice3 $inside u_limiter $prepared/limiter_inside.spef"
export LEVELS_MODE=func LEVELS_SDC=constraints/taimen/func.sdc PROJECT_DIR=${PROJECT_DIR:-/work/main}

for corner in ${CORNERS:-slow fast}; do
  if [ $corner = slow ]; then LEVELS_LIBERTY="$CELLS_SLOW $MACRO_LIBS"; else LEVELS_LIBERTY="$CELLS_FAST $MACRO_LIBS"; fi
  out=$work/logs/flat_${state}_$corner
  mkdir -p $out
  export LEVELS_LIBERTY CORNER=$corner LEVELS_OUT=$out OUT=$out
  (cd $PROJECT_DIR && sta -no_init -no_splash -threads 1 -exit $here/flat_partition_clocks.tcl > $out/session.log 2>&1) &
done
wait
