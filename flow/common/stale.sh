#!/bin/bash
# Removes a stage database whose hooks, inputs or configuration sections
# have changed in content since it was built. The digest of each stage's
# inputs is kept beside its database as STAGE.inputs.sha256.
#   stale.sh RESULTS CONFIG "DATABASE|SECTION,SECTION|FILE FILE" ...
set -e -o pipefail
results=$1
config=$2
shift 2
mkdir -p "$results"

# Text of one capitalized section of the configuration; HEAD is the part
# above the first section.
section() {
  awk -v want="$1" '
    /^# [A-Z][A-Z ]*$/ { current = substr($0, 3); next }
    (current == "" && want == "HEAD") || current == want { print }
  ' "$config"
}

for stage in "$@"; do
  IFS='|' read -r database sections files <<<"$stage"
  digest=$(
    {
      IFS=','
      for name in $sections; do
        echo "section $name"
        section "$name"
      done
      unset IFS
      for file in $files; do
        if [ -f "$file" ]; then
          echo "file $(basename "$file") $(sha256sum <"$file" | cut -d' ' -f1)"
        else
          echo "missing $(basename "$file")"
        fi
      done
    } | sha256sum | cut -d' ' -f1
  )
  record=$results/${database%.odb}.inputs.sha256
  if [ -f "$results/$database" ] && ! { [ -f "$record" ] && [ "$(cat "$record")" = "$digest" ]; }; then
    rm -f "$results/$database"
    echo "inputs of $database changed: $database removed"
  fi
  echo "$digest" >"$record"
done
