#!/bin/sh
# Final database check

# A level's final database is current when every stage stamp still holds
# the content of its inputs and every stage wrote its output after its
# stamp. Paths in the stamps count from the repository.
root=$1
level=$2
dir=$root/$level
# The final views may lie in a folder of their own, after an ECO
final=${3:-$dir}
status=0

fail() {
  echo "handoff: $level: $1"
  status=1
}

# Require the final views of the layout
echo "handoff: checking the final database of $level in $final"
for file in final.odb final.def final.v final.gds; do
  [ -f "$final/$file" ] || fail "$file is missing"
done
if [ $status -ne 0 ]; then
  echo "handoff: $level: the final database is missing, so no view is written"
  exit 1
fi

# Compare every stage stamp with its inputs
stages="synth:synth.v floorplan:1_floorplan.odb scan_swap:2_scan.odb \
  power_grid:3_power.odb global_place:4_global.odb scan_stitch:5_stitch.odb \
  detail_place:6_place.odb cts:7_cts.odb global_route:8_global_route.odb \
  route:9_route.odb"
if [ "$level" = pb_top ]; then
  stages="$stages route_aim:10_aim.odb route_repair:11_repair.odb finish:final.odb"
else
  stages="$stages route_roots:10_roots.odb route_repair:11_repair.odb finish:final.odb"
fi
if [ "$final" != "$dir" ]; then
  stages="$stages eco/cells:eco_connected.odb eco/route:eco_routed.def eco/finish:final.odb"
fi
for stage in $stages; do
  name=${stage%%:*}
  folder=$dir
  case $name in
    eco/*) folder=$final; name=${name#eco/} ;;
  esac
  output=$folder/${stage#*:}
  stamp=$folder/$name.stamp
  if [ ! -f "$stamp" ]; then
    fail "stage $name has no stamp, so its inputs are unknown"
    continue
  fi
  while read -r hash path; do
    if [ "$hash" = missing ]; then
      [ -f "$path" ] && fail "stage $name ran without $path, which exists now"
    elif [ ! -f "$path" ]; then
      fail "stage $name read $path, which is missing now"
    elif [ "$(sha256sum < "$path" | cut -d' ' -f1)" != "$hash" ]; then
      fail "stage $name read another $path than the one there now"
    fi
  done < "$stamp"
  if [ ! -f "$output" ]; then
    fail "stage $name has no output $(basename "$output")"
  elif [ "$stamp" -nt "$output" ]; then
    fail "$(basename "$output") is older than the inputs of stage $name"
  fi
done

# Compare the merged GDS with the final DEF
# The top's GDS also holds each partition's own GDS.
[ "$final/final.def" -nt "$final/final.gds" ] && fail "final.gds is older than final.def"
if [ "$level" = pb_top ]; then
  for partition in pb_group pb_reorder; do
    [ "$root/$partition/final.gds" -nt "$final/final.gds" ] && fail "final.gds is older than the GDS of $partition"
    for view in $partition.lef ${partition}_slow.lib ${partition}_fast.lib; do
      [ "$root/$partition/final.def" -nt "$root/$partition/$view" ] && fail "the top was built on a $view that is older than the layout of $partition"
    done
  done
fi

if [ $status -ne 0 ]; then
  echo "handoff: $level: the final database is missing or stale, so no view is written"
  exit 1
fi
echo "handoff: $level: $final/final.odb is current with every stage"
