# deliberate test bug: the views check on the four timing models as
# write_timing_model writes them, before their arcs are moved to the block's
# own timing (the method of release 1.0). The other views are those of the
# last make views.
# Usage, after make views: sh tests/cases/views_models_as_written.sh
set -u
views=build/flow/views
work=build/flow/views_work
bad=build/views_as_written

rm -rf $bad
mkdir -p $bad
for file in $views/*; do
  ln -s "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" $bad/
done
for model in func_slow func_fast shift_slow shift_fast; do
  rm $bad/sf_slice_$model.lib
  cp $work/$model/sf_slice_${model}_written.lib $bad/sf_slice_$model.lib
done

make --no-print-directory views-check CHECKED_VIEWS=$bad
