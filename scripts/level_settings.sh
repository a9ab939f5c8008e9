#!/bin/bash
# Level settings check
#
# Usage: scripts/level_settings.sh [MAKEFILE]
# Each level's flow must see the same settings whichever make starts it:
# its own make, the level target from the default make, and the level
# target from the other level's make, also from a recipe of the top's make
# as the partition's views are built. A probe makefile, read ahead of
# MAKEFILE through MAKEFILES, prints every flow setting as a recipe sees it.
# Every make here starts from a clean environment, as from a login shell:
# run from a recipe (make ci), the calling make has exported its own level's
# settings and its MAKEFLAGS, which would else leak into the reference.

makefile=${1:-Makefile}
probe=tests/cases/level_settings/print.mk
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
[ -f "$makefile" ] || { echo "FAIL level_settings: no makefile $makefile"; exit 1; }
[ -f "$probe" ] || { echo "FAIL level_settings: no probe $probe"; exit 1; }

keep=()
for name in PATH HOME PDK_ROOT PYTHON_EXE TMPDIR LANG LC_ALL; do
  [ -n "${!name+set}" ] && keep+=("$name=${!name}")
done

settings() {
  local out=$1; shift
  env -i "${keep[@]}" MAKEFILES=$probe make -s --no-print-directory -f "$makefile" "$@" > "$out" 2> "$out.err" \
    || { echo "FAIL level_settings: make $* stopped"; tail -5 "$out.err"; exit 1; }
  [ -s "$out" ] || { echo "FAIL level_settings: make $* printed no settings"; exit 1; }
}

failed=0
for level in pea_part pea_top; do
  other=pea_top
  [ $level = pea_top ] && other=pea_part
  settings "$work/own" LEVEL=$level print-flow-settings
  count=$(wc -l < "$work/own")
  callers="default $other"
  [ $level = pea_part ] && callers="$callers pea_top_recipe"
  for caller in $callers; do
    if [ $caller = default ]; then
      settings "$work/$caller" $level-print-flow-settings
    elif [ $caller = pea_top_recipe ]; then
      settings "$work/$caller" LEVEL=pea_top print-nested-settings
    else
      settings "$work/$caller" LEVEL=$caller $level-print-flow-settings
    fi
    item="$level/from_$caller"
    if cmp -s "$work/own" "$work/$caller"; then
      echo "PASS $item: the $count settings of $level's own make"
    else
      failed=1
      diff "$work/own" "$work/$caller" | sed -n 's/^< /  own  /p; s/^> /  got  /p'
      echo "FAIL $item: $(diff "$work/own" "$work/$caller" | grep -c '^<') of $count settings differ from $level's own make"
    fi
  done
done
exit $failed
