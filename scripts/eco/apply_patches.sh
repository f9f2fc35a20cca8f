#!/usr/bin/env bash
# ============================================================================
# apply_patches.sh  ECO patches onto a copy of A0's sources
# ============================================================================
# apply_patches.sh DEST ALLOWED PATCH...
#
# Each patch is applied in the order given with a fuzz of at most 1. A hunk
# that needs fuzz is accepted only where ALLOWED lists its patch, file, hunk
# and fuzz with a reason, and every row of ALLOWED must be used, so that a
# patch that no longer matches A0 fails instead of landing in a guessed
# place. Offsets are accepted, as with no fuzz.
set -u
if [ $# -lt 3 ]; then echo "usage: apply_patches.sh DEST ALLOWED PATCH..."; exit 2; fi
dest=$1 allowed=$2
shift 2
test -f "$allowed" || { echo "FAIL patches: no list $allowed"; exit 1; }
rows=$(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$allowed" | awk '{ print $1, $2, $3, $4 }')
used=""
failed=0
for file in "$@"; do
    echo "patch -p1 < $file"
    output=$(patch -p1 --batch --forward --fuzz=1 --no-backup-if-mismatch -d "$dest" < "$file" 2>&1)
    status=$?
    echo "$output" | sed 's/^/    /'
    if [ $status -ne 0 ]; then echo "FAIL patches: $file does not apply (exit $status)"; failed=1; continue; fi
    while read -r target hunk fuzz; do
        key="$(basename "$file") $target $hunk $fuzz"
        if grep -qxF "$key" <<< "$rows"; then
            used="$used$key"$'\n'
        else
            echo "FAIL patches: hunk $hunk of $target in $(basename "$file") needed fuzz $fuzz, which $allowed does not list"
            failed=1
        fi
    done < <(echo "$output" | awk '/^patching file /{ target = $3 } /^Hunk #[0-9]+ succeeded at .* with fuzz /{ sub("#", "", $2); print target, $2, $NF + 0 }')
done
while read -r row; do
    [ -n "$row" ] || continue
    grep -qxF "$row" <<< "$used" || { echo "FAIL patches: $allowed lists '$row', which no hunk needed"; failed=1; }
done <<< "$rows"
if find "$dest" -name '*.rej' -o -name '*.orig' | grep .; then echo "FAIL patches: rejects in $dest"; failed=1; fi
exit $failed
