#!/bin/sh
# Writes STAMP only when the content of its items changed, so that make compares contents, not dates.
# An item is a file, a section of a settings file (FILE:SECTION, from its capitals heading to the
# next), or a plain word such as NUM_THREADS=4. Each call writes its own temporary file, so that
# makes that run side by side (make signoff) can check the same stamp at once.
stamp=$1
new=$stamp.new.$$
shift
for item in "$@"; do
  file=${item%%:*}
  section=${item#*:}
  if [ "$file" != "$item" ] && [ -f "$file" ]; then
    text=$(awk -v heading="# $section" '$0 == heading { inside = 1; found = 1; print; next }
      /^# [A-Z][A-Z ]*$/ { inside = 0 } inside { print } END { exit !found }' "$file") || {
      echo "stamp.sh: no section '$section' in $file" >&2
      rm -f "$new"
      exit 1
    }
    printf '%s %s\n' "$item" "$(printf '%s' "$text" | sha256sum | cut -d' ' -f1)"
  elif [ -f "$item" ]; then
    printf '%s %s\n' "$item" "$(sha256sum < "$item" | cut -d' ' -f1)"
  else
    printf '%s\n' "$item"
  fi
done > "$new" || exit 1
if cmp -s "$new" "$stamp"; then
  rm "$new"
else
  mv "$new" "$stamp"
fi
