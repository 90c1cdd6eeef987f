#!/bin/bash
# ============================================================================
# own_checks.sh : run the project's own checks and list their verdicts
# ============================================================================

# Arguments: the checks (target:input,input ...), the listed misses
# (target:key:marker::text ...), the checks folder, and the make command.
# In the last two fields of a listed miss, '?' stands for a space.
set -f
checks=$1
listed_misses=$2
folder=$3
make_command=$4

mkdir -p "$folder/own"
summary=$folder/own-checks.txt
: > "$summary"

for entry in $checks; do
  target=${entry%%:*}
  missing=""
  for file in $(echo "${entry#*:}" | tr ',' ' '); do
    [ -s "$file" ] || missing="$missing $file"
  done
  log=$folder/own/$target.log

  if [ -n "$missing" ]; then
    echo "$target  NOT RUN, missing$missing" >> "$summary"
    continue
  fi
  if $make_command --no-print-directory "$target" > "$log" 2>&1 < /dev/null; then
    echo "$target  passed" >> "$summary"
    continue
  fi

  # A failure whose every miss line is a listed target keeps its key.
  verdict=FAILED
  for listed in $listed_misses; do
    name=${listed%%:*}
    rest=${listed#*:}
    key=${rest%%:*}
    rest=${rest#*:}
    marker=$(echo "${rest%%::*}" | tr '?' ' ')
    text=$(echo "${rest#*::}" | tr '?' ' ')
    [ "$name" = "$target" ] || continue
    grep -q "^$key " signoff/pending || continue
    misses=$(grep -c -- "$marker" "$log")
    matched=$(grep -- "$marker" "$log" | grep -c -- "$text")
    if [ "$misses" -gt 0 ] && [ "$misses" = "$matched" ]; then
      verdict="failed, listed in signoff/pending as $key"
    fi
  done
  echo "$target  $verdict" >> "$summary"
  grep -e 'miss' -e 'FAIL' -e 'budget table:' "$log" | head -5
done

cat "$summary"
! grep -q -e 'FAILED' -e 'NOT RUN' "$summary"
