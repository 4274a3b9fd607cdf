#!/usr/bin/env bash
set -uo pipefail

stamp=$1
shift
name=$(basename "$stamp" .hash)
output=
adopt=
afters=()
values=()
while [ $# -gt 0 ]; do
  case $1 in
    --output) output=$2; shift ;;
    --adopt) adopt=1 ;;
    --after) afters+=("$2"); shift ;;
    --value) values+=("$2"); shift ;;
    --fail) echo "stamp $name: $2" >&2; exit 1 ;;
    *) echo "stamp $name: unknown option $1" >&2; exit 1 ;;
  esac
  shift
done
# The files come in STAMP_FILES, since a stage can read a hundred of them.
if [ -z "${STAMP_FILES:-}" ]; then
  echo "stamp $name: no input files in STAMP_FILES" >&2
  exit 1
fi

digest() {
  sha256sum | cut -c1-64
}

# The inputs that changed, came or went between two stamps, on one line.
differences() {
  awk 'NR == FNR { old[$1 " " $2] = $3; next }
    { key = $1 " " $2; seen[key] = 1
      if (!(key in old)) { list = list sep $2 " added"; sep = ", " }
      else if (old[key] != $3) { list = list sep $2 " changed"; sep = ", " } }
    END { for (key in old) if (!(key in seen)) { split(key, part, " "); list = list sep part[2] " dropped"; sep = ", " }
      print list }' "$1" "$2"
}

write() {
  printf '%s' "$2" > "$1.$$" && mv -f "$1.$$" "$1"
}

# INPUTS
new=
for before in "${afters[@]}"; do
  if [ ! -r "$before" ]; then
    echo "stamp $name: no stamp $before of the stage before" >&2
    exit 1
  fi
  new+="after $(basename "$before" .hash) $(digest < "$before")"$'\n'
done
for setting in "${values[@]}"; do
  new+="value ${setting%%=*} $(printf '%s' "${setting#*=}" | digest)"$'\n'
done
# A Tcl script or constraint file in the list brings in every file it sources or reads as
# constraints by a literal path, so that a script sourced by a new line needs no new entry.
declare -A listed
files=()
# shellcheck disable=SC2206
queue=($STAMP_FILES)
while [ ${#queue[@]} -gt 0 ]; do
  path=${queue[0]}
  queue=("${queue[@]:1}")
  [ -z "${listed[$path]:-}" ] || continue
  listed[$path]=1
  files+=("$path")
  case $path in
    *.tcl | *.sdc)
      if [ -r "$path" ]; then
        # shellcheck disable=SC2207
        queue+=($(sed -n -E 's/^[[:space:]]*(source|read_sdc)[[:space:]]+([^$[[:space:]]+)[[:space:]]*$/\2/p' "$path"))
      fi ;;
  esac
done
digests=$(sha256sum -- "${files[@]}") || { echo "stamp $name: cannot read every file it lists" >&2; exit 1; }
new+=$(awk '{ path = $2; sub(/^\\/, "", $1); print "file " path " " $1 }' <<< "$digests")$'\n'

mkdir -p "$(dirname "$stamp")"
old=$(cat "$stamp" 2>/dev/null; printf x)
old=${old%x}
folder=$(mktemp -d)
trap 'rm -rf "$folder"' EXIT
printf '%s' "$new" > "$folder/new"
printf '%s' "$old" > "$folder/old"

# A stamp without an output changes its date only when its content changes.
if [ -z "$output" ]; then
  if [ "$new" != "$old" ]; then
    write "$stamp" "$new"
    if [ -n "$old" ]; then
      echo "stamp $name: $(differences "$folder/old" "$folder/new")"
    else
      echo "stamp $name: first stamp"
    fi
  fi
  exit 0
fi

# With an output, the record of its last good run decides. The stamp takes the output's date
# when the inputs match that record, and the present time when they do not, so that make
# compares dates that follow content.
record=${stamp%.hash}.built
if [ -n "$adopt" ] && [ -e "$output" ]; then
  write "$record" "$new"
  echo "stamp $name: $output taken as built from the present inputs"
fi
if [ -e "$output" ] && [ -r "$record" ] && [ "$(cat "$record"; printf x)" = "${new}x" ]; then
  [ "$new" = "$old" ] || write "$stamp" "$new"
  touch -r "$output" "$stamp"
  exit 0
fi

if [ ! -e "$output" ]; then
  reason="no $output"
elif [ ! -r "$record" ]; then
  reason="no record of a good run"
else
  reason=$(differences "$record" "$folder/new")
  reason=${reason:-its inputs listed in another order}
fi
write "$stamp" "$new"
echo "stamp $name: $reason"
