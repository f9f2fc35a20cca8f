#!/usr/bin/env bash
# ============================================================================
# apply_patches.sh  ECO patches onto a copy of A0's sources
# ============================================================================
# apply_patches.sh DEST PATCH...
#
# Each patch is applied in the order given with no fuzz, so that a patch whose
# context no longer matches A0 fails instead of landing in a guessed place.
# Offsets are accepted.
set -u
if [ $# -lt 2 ]; then echo "usage: apply_patches.sh DEST PATCH..."; exit 2; fi
dest=$1
shift
failed=0
for file in "$@"; do
    echo "patch -p1 < $file"
    output=$(patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$dest" < "$file" 2>&1)
    status=$?
    echo "$output" | sed 's/^/    /'
    if [ $status -ne 0 ]; then echo "FAIL patches: $file does not apply (exit $status)"; failed=1; fi
done
if find "$dest" -name '*.rej' -o -name '*.orig' | grep .; then echo "FAIL patches: rejects in $dest"; failed=1; fi
exit $failed
