#!/bin/sh
# The round's measure on the views, on a top after its second ECO round (r43's by default), for r47
here=$(dirname $(readlink -f $0))
. $here/libraries.sh
work=${WORK:-/var/cache/taimen/views47}
mkdir -p $work/logs
export PROJECT_DIR=${PROJECT_DIR:-/work/main}
export TOP_RESULTS=${TOP_RESULTS:-/var/cache/taimen/clean/flow/taimen/results/asap7/taimen/base}
export TOP_DATABASE=${TOP_DATABASE:-5_eco_hold.odb} TOP_SPEF=${TOP_SPEF:-5_levels.spef}
openroad -threads 2 -no_init -no_splash -exit $here/round_view.tcl > $work/logs/${LOG:-round_view_r43}.log 2>&1
