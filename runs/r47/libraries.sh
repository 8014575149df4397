# Liberty lists of r43's flat timing and of the top's partition views, sourced by the r47 run scripts
project=${PROJECT_DIR:-/work/main}
build=${R43_BUILD:-/var/cache/taimen/clean}
platform_libs() {
  (cd $project && MAKEFLAGS= make -s --no-print-directory -f $FLOW_HOME/Makefile \
    DESIGN_CONFIG=$project/flow/taimen/config.mk print-$1 | sed -n "s/^$1: //p")
}
timed_gates() {
  for library in "$@"; do
    case $(basename $library) in
      *_SEQ_*) echo $build/liberty/$(basename $library) ;;
      *) echo $library ;;
    esac
  done
}
CELLS_SLOW=$(timed_gates $(platform_libs WC_NLDM_LIB_FILES) | tr '\n' ' ')
CELLS_FAST=$(timed_gates $(platform_libs BC_NLDM_LIB_FILES) | tr '\n' ' ')
MACRO_LIBS=$(for name in fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeram7_64x256; do
  echo $FLOW_HOME/platforms/asap7/lib/NLDM/$name.lib; done | tr '\n' ' ')
views=$build/flow/taimen/abstracts
VIEWS_SLOW="$views/stripe_slice_slow.lib $views/limiter_slow.lib"
VIEWS_FAST="$views/stripe_slice_fast.lib $views/limiter_fast.lib"
export CELLS_SLOW CELLS_FAST MACRO_LIBS VIEWS_SLOW VIEWS_FAST
