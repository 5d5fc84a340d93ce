#!/usr/bin/env bash
# Runs one build stage unless it already ran with the same inputs.
#
#   flow/stage.sh NAME STAMP -i INPUT... -o OUTPUT... -- COMMAND...
#
# The stage's key is the SHA-256 of the contents of its inputs (named by their
# path from the project's root, never by date or absolute path), of its name
# and command, and of the tools' versions. The stage is skipped when STAMP holds that key and every
# output exists; otherwise STAMP is removed, COMMAND runs, and STAMP is written
# only when COMMAND exits 0. So a new checkout, whose files all have new dates,
# redoes only the stages whose inputs' content changed. An input that is
# missing stops the stage with exit status 2. Run from the project's root.
set -euo pipefail

usage() { echo "usage: stage.sh NAME STAMP -i INPUT... -o OUTPUT... -- COMMAND..." >&2; exit 2; }
[ $# -ge 2 ] || usage
name=$1; stamp=$2; shift 2
inputs=(); outputs=(); list=
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  case $1 in
    -i) list=inputs ;;
    -o) list=outputs ;;
    *) case $list in
         inputs) inputs+=("$1") ;;
         outputs) outputs+=("$1") ;;
         *) usage ;;
       esac ;;
  esac
  shift
done
[ $# -ge 2 ] || usage
shift
[ ${#inputs[@]} -gt 0 ] && [ ${#outputs[@]} -gt 0 ] || usage

for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "stage $name: input $file is missing" >&2
    exit 2
  fi
done

tools() {
  openroad -version 2>&1 | head -n 1
  yosys -V 2>&1 | head -n 1
  signoff --version 2>&1 | head -n 1
  klayout -v 2>&1 | head -n 1
}
# the command, with the project's root taken out of it
command="$*"
command=${command//$PWD\//}
key=$( { tools; printf '%s\n' "$name" "$command"; for file in $(printf '%s\n' "${inputs[@]}" | sort -u); do
           printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
         done; } | sha256sum | cut -d' ' -f1)

missing=0
for file in "${outputs[@]}"; do
  [ -e "$file" ] || missing=1
done
if [ $missing -eq 0 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "stage $name: inputs unchanged since its last run, skipped ($stamp)"
  exit 0
fi

# make -n: say what would run, and leave the stamp alone (GNU make puts the
# one-letter flags, without a dash, in the first word of MAKEFLAGS)
first=${MAKEFLAGS:-}
first=${first%% *}
if [[ -n $first && $first != -* && $first != *=* && $first == *n* ]]; then
  echo "stage $name: would run"
  exit 0
fi
echo "stage $name: running ($(date -u '+%Y-%m-%d %H:%M:%S') UTC)"
rm -f "$stamp"
"$@"
for file in "${outputs[@]}"; do
  if [ ! -e "$file" ]; then
    echo "stage $name: output $file was not written" >&2
    exit 2
  fi
done
mkdir -p "$(dirname "$stamp")"
echo "$key" > "$stamp"
echo "stage $name: done ($(date -u '+%Y-%m-%d %H:%M:%S') UTC)"
