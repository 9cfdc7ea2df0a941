#!/bin/sh
# The stamp is rewritten only when the words or the contents of the files after
# "--" change, so make redoes a stage on new content and never on a new date alone.
set -eu
stamp=$1
shift
words=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  words="$words $1"
  shift
done
[ $# -gt 0 ] && shift
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done
new=$( { echo "$words"; for file in "$@"; do echo "$file"; sha256sum < "$file"; done; } | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
